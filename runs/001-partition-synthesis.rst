==============================
001 Partition, First Synthesis
==============================

.. ---------------------------------------------------------------------------
.. 001-partition-synthesis.rst  first full-size synthesis of the partition
.. ---------------------------------------------------------------------------

1 Result
========

The partition was synthesized at full size with ``SUBTABLES`` = 4, at the
slow corner, from LVT and RVT cells, with registers kept under their RTL
names. Synthesis ended as follows::

  Note: [FLOW-040] 23681 cells, 4854 of them registers, area 11950.4; the
  clock of 1000 ps is met with 1 ps to spare, by an estimate of the layout

The counts are compared in the following table with the estimates of the
Maipo-MFC specification, section 7.1.

======================= ============ ============
Figure                  Estimate     Synthesis
======================= ============ ============
Cells                   24,000       23,681
Registers               n/a          4,854
Clock gates             n/a          108
SRAM macros             16           16
Cell area, um2          about 3,400  3,443
Macro area, um2         8,507        8,507
SLVT share              at most 28%  0%
LVT share               n/a          5.4%
======================= ============ ============

2 Decisions
===========

The count lies within 2% of the estimated 24,000 cells, so ``SUBTABLES`` stays
at 4 and the capacity at 16,384 entries. The cell area of 3,443 um2 and the
macro area give a core of 200.0 x 113.1 um at 54% starting utilization,
against the estimated 200 x 110 um.

No SLVT cell is used. The worst estimated path runs from the key register
through the masked hash to the signature register, and synthesis met it at
the slow corner without SLVT.

3 Not Checked
=============

Synthesis times hold at no corner. The clock gates that the RTL places are
ICGx1 cells, which the dont-use list bars from inference only.
