==============================
002 Partition, First Placement
==============================

.. ---------------------------------------------------------------------------
.. 002-partition-placement.rst  channel keep-outs and strap pitch of the partition
.. ---------------------------------------------------------------------------

1 Channel Blockage
==================

The first placement held the four 12 um channels between the SRAM columns
to half density with partial placement blockages. Global placement kept to
them, but the legalizer moved every cell out of the blocked stretch, and the
detailed placement report showed it::

  max displacement           72.5 u
  delta HPWL                   14 %
  worst slack max -290.3

The worst paths then ran from the signatures of subtable 1 through
14 stages to the install buffer, on cells pulled far from their drivers.
The partial blockages were replaced by soft ones, which keep global
placement out of the channels and let the legalizer use them. Displacement
fell to 18 um at most and HPWL grew by 1%.

2 Strap Pitch
=============

An estimate of the static drop on the placed partition, with default
activity, no clock tree and the stated SRAM powers (2.0 mW per 256x64,
1.5 mW per 128x64), gave 0.46% on VDD and 0.50% on VSS at 41 mW, the whole
of the partition's 0.5% share. The M5 straps were halved in pitch, from
5.4 um to 2.7 um, which brought the same placement to 0.30% on VSS.

3 Results
=========

The runs are compared in the following table. Runs 2 and 3 placed an
earlier RTL with 4,809 registers, and run 4 the RTL of run 001.

======================== ============ ============ ============
Figure                   Run 2        Run 3        Run 4
======================== ============ ============ ============
Channel blockage         partial 50%  soft         soft
M5 strap pitch, um       5.4          5.4          2.7
Max displacement, um     72.5         18.2         18.5
WNS, ps                  -290.3       +55.4        +60.2
TNS, ps                  -18,712      0            0
Drop VDD / VSS           n/a          0.46/0.50%   0.19/0.21%
Placed utilization       57.3%        57.0%        56.9%
======================== ============ ============ ============

The worst path of run 4 runs from a key register (``g_key[4].key_word[3]``)
through the mask, the XOR tree and the zero-signature test to the signature
register of subtable 3 (``signature1[31]``), in 14 stages and 868 ps.

4 Open
======

A global route of run 4, made outside the flow at 25% layer adjustment,
overflowed on 3,760 edges, at most 3 tracks over, nearly all of them
horizontal in the band between x = 100 and 120 um and y = 0 and 60 um. That
is where the key registers and the hash networks of all four subtables meet
beside the key pins. A lower placement density (0.55) spread the cells and
made the overflow worse. Fences for the subtables' logic could not be tried,
because the flat netlist names only the registers of each subtable.

The slacks rest on ideal clocks and placement estimates. Hold was not
repaired and the fast corner was not timed.
