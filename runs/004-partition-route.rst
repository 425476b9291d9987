=========================================
004 Partition, Clock Tree and First Route
=========================================

.. ---------------------------------------------------------------------------
.. 004-partition-route.rst  clock tree, routing, ECO and GDS of the partition
.. ---------------------------------------------------------------------------

1 SRAM Clocks
=============

The SRAM clock pins are taken off the clock net before the tree is built,
so that the tree builder makes no macro tree for them. In run 7 each pin was
then joined to the nearest leaf net of the register tree. The clock pins
lie at the top of the channel walls, up to 127 um from the nearest leaf
driver, and the unbuffered wires put the SRAM clocks 500 ps behind the
registers::

  771.3  771.3   clock network delay (propagated)
  239.8 1011.1 ^ g_subtable[2].u_subtable.u_bucket.u_bank0.u_macro/rd_out[61]
                -172.3   slack (VIOLATED)
  hold at the SRAM address pins                -354.6

Each SRAM now has its own BUFx4 beside its clock pin, fed from the nearest
leaf. The register tree has 270 to 293 ps of latency and 22 ps of skew in
run 9. Hold into the SRAMs, which need 50 ps, took 4,904 buffers at the
clock tree stage, as expected from the kit's SRAM views.

2 SRAM Pins off Tracks
======================

Detailed routing of run 7 stopped before its first pass::

  [ERROR DRT-0073] No access point for ...u_bank1.u_macro/rd_out[0]
  (fakeram_256x64). 2216 pins have none

The macros were placed at exact positions, and their M4 pins fell between
M4 tracks. The macro script now lowers each macro until its clock pin lies
on an M4 track, which puts every pin on one. Run 8 then routed with 11
faults left, all on M4 at the top pin of the eight filter macros, where
they abutted the bucket banks above them. Run 9 leaves a gap of 0.288 um
between the two rows (``macro_row_gap``) and routes with no fault.

3 Results
=========

The runs are compared in the following table. Slacks after routing come
from extracted parasitics, setup at SS and hold at SS and FF.

============================ ============ ============ ============ ============
Figure                       Run 7        Run 8        Run 9        Run 10
============================ ============ ============ ============ ============
SRAM clock                   leaf net     own buffer   own buffer   own buffer
Setup after the tree, ps     -172.3       n/a          +12.8        +14.7
Hold after the tree, ps      -354.6       n/a          +9.8         +9.2
Global route overflow        654          n/a          1,159        1,866
Router faults                stopped      11           0            0
Routed setup, ps             n/a          n/a          +13.5        +27.2
Routed hold, ps              n/a          n/a          +10.5        +10.9
Cells without fill and taps  n/a          n/a          33,359       34,103
Area, um2                    n/a          n/a          13,521       13,635
============================ ============ ============ ============ ============

In run 9 the routed database first read +108.8 ps of setup and -42.3 ps of
hold. The ECO stage repaired hold to its 10 ps margin, placed the new cells
and routed again, which ended at the figures above.

4 Sign-off of Runs 9 and 10
===========================

The sign-off groups slack and electrical were run on run 9. Slack passed in
both modes at both corners (setup +25.5 ps, hold +9.8 ps). Electrical
failed on the scan enable tree::

  fail slew/func/SS: 35 pins over; worst ...quarter_bits[36]$_DFF_P_/SE
  0.3644 ns (at most 0.32)

The functional case analysis holds ``scan_en`` at 0, so the repair passed
its tree by. The clock tree stage now lifts the case analysis for its
slew and capacitance repair. The bucket banks of run 9 also lay 0.024 um
below the north core edge, which the floorplan check failed, so the
floorplan adds rows until the core edge puts the bank pins on M4 tracks
(420 rows in place of 419). Run 10 has both changes, and the floorplan
check passes on it. On run 10 both groups pass::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=1 setup_slack_ns=0.048201 hold_slack_ns=0.010059

The whole sign-off of run 10 had not ended when this record was written.

5 Not Checked
=============

Hold at FF rests on the kit's FF views, whose XOR and XNOR cells lack some
arcs of the SS views (STA-1122), so hold paths through those pins are not
timed at FF. The SRAM timing rests on one typical view under 10% derates,
so every slack that passes an SRAM is an estimate. The router warns that
six pairs of bucket banks abut back to back between slices (DRT-9957).
Timing repair added 8,215 buffers, most of them for hold, which takes the
cell count to 33,359 against the synthesized 23,681.
