=======================================
005 Top, Scan, Clock Tree and Routing
=======================================

.. ---------------------------------------------------------------------------
.. 005-top-route.rst  top from placement to a routed database and GDS
.. ---------------------------------------------------------------------------

1 Flow
======

The top now runs from the floorplan to GDS in fifteen stages, each with its
own database. The flops are swapped to scan flops after the power grid
(``6_scan``), stitched by location after global placement (``8_stitch``),
and the clock trees are built after detailed placement (``10_clock``). The
design is routed globally and in detail on M2 to M7, repaired by an ECO in
each mode (``13_eco``, ``14_eco_shift``) and filled (``15_fill``). The GDS
merges the kit's cells and the partition's GDS. A whole run takes about
three minutes.

The top's 2,573 flops form eight chains, as the following table shows. No
chain ends on the first stage of a synchronizer.

========= ======== ======= =============================================
Chains    Clock    Flops   Order
========= ======== ======= =============================================
32 to 38  clk      355     seven strips west to east, 5 um serpentine
39        apb_clk  88      one strip
========= ======== ======= =============================================

Design repair builds scan_en into a tree of 9 levels with at most 35 loads a
net, which the stitch stage walks and checks.

2 Runs
======

2.1 Run 11, provisional partition views
---------------------------------------

The first tree was built against the views of the placed partition, which
has no tree. Its clock pin then carried 766 fF and no insertion delay, and
the top's tree came out 23 levels deep with a 1,097 ps edge at a register::

  [INFO CTS-0901]  Latency 707.0 - 729.2 ps, skew 22.2 ps, largest slew at a register 1097.1 ps

The abstract script now builds a tree in its own session when the partition
has none, and writes the views from it. That tree is never saved, and its
latency is an estimate.

The mirrored register file (MY) had no pin access, and after its corner was
put on the 48 nm grid of the M4 tracks it still left 220 routing violations
at its pin edge, all against its own M4 supply straps::

  [WARNING DRT-9910] 220 violations are left after 5 rounds; this layout does not close.

Trial routes with the macro moved east by 2, 18 and -16 nm left 282, 0 and 3
violations. It now stands 18 nm, half an M3 pitch, east of its twin, and its
pins are entered along M4.

The slack and electrical checks of the sign-off command on this run failed
on two items::

  fail port_buffers: 5 ports meet logic with no buffer or pad between: apb_pwdata[1], apb_pwdata[4], apb_rst_n, rst_n, scan_in[38]
  fail hold/shift/SS: -0.28832 ns (at least 0), u_apb_slave.request$_DFFE_PP_/QN to u_regs.u_request_sync.first$_DFF_P_/D

Timing repair had removed five port buffers, so every port buffer is now
marked dont-touch when it is inserted, and the fill stage fails on a port
without one. The scan flops keep their data pin checks while scan_en is 1,
so in the shift mode the APB handshake was timed as a synchronous path
between two trees 240 ps apart. The shift constraints now bound the
crossing as the functional ones do.

2.2 Run 12, routed partition views
----------------------------------

The views were then written from the routed partition (``6_final``). The
abstract script had handed the extraction to the timer without a SPEF file,
so the first views of the routed partition carried no wire delay (insertion
delay 294 ps at SS). With the SPEF read back it is 434 ps. The flow's own
extractions go the same way now.

On these views the register files' clock pins (25 fF each) sat on one leaf
net of the register tree and slowed its edge to 265 ps, which put the result
registers 180 ps late and failed ``res_valid`` by 19 ps. Each register file
now gets a buffer of its own, fed from the net above the nearest leaf.

The sign-off command then failed on one endpoint only::

  fail hold/shift/FF: -0.005848 ns (at least 0), scan_in[38] to u_hit_bits.snapshot[2]$_DFFE_PP_/SI

The functional constraints leave the scan inputs without a hold check, so
the flow never padded that path. A second ECO stage repairs hold under the
shift constraints.

2.3 Runs 13 and 14, ECO in both modes
-------------------------------------

In run 13 the shift round padded every path under its 10 ps margin, the
credit input among them, whose functional setup it cannot see::

  fail setup/func/SS: -0.008899 ns (at least 0), res_credit to u_result_port.credit_return$_SDFF_PP0_/D

The path had gained a hold buffer of 29 ps behind its 650 ps input delay.
In run 14 the shift round takes the flops' data pins out of its hold checks,
whose hold the functional round has already repaired, and pads the scan
paths alone (57 nets). The slack and electrical checks then passed, and so
did the clock and placement checks, although the partition's views were
rewritten while those ran.

2.4 Runs 23 and 24, a later partition
-------------------------------------

A later routed partition is 117.72 um tall, with an insertion delay of
375 ps at SS, and moved its pins. The top was run again from the floorplan,
and detailed routing then left 56 violations along the north partitions'
pin edge, between signal wires and VSS straps on M5 and M6::

  ('Corner Spacing', 'net:VSS net:net4771', '82.2960', '163.7370', '82.3200', '163.7650', 'M5')

The outermost M6 pair of the spine's grid lay 0.15 um from that edge, and
the M5 straps ran on to it. The M6 pairs are now centred in the spine, 2.8 um
from either partition, and the route closed with no violation.

The figures of each stage of run 24, which differs from run 23 in the shift
round alone, are listed in the following table.
Slacks before routing rest on estimated wires, and hold is the worse of SS
and FF with a margin of 10 ps in the repair.

================ ======== ======= ======== ========== ======
Stage            WNS ps   TNS ps  Hold ps  Overflow   DRC
================ ======== ======= ======== ========== ======
7_global         +7.0     0       n/a      n/a        n/a
9_detail         +81.2    0       n/a      n/a        n/a
10_clock         -3.5     -3.5    -1.1     n/a        n/a
11_route_global  -10.7    -18.7   -10.7    14         n/a
12_route_detail  +15.1    0       -4.0     n/a        0
13_eco           +15.1    0       +8.9     n/a        0
14_eco_shift     +15.1    0       +14.2    n/a        0
================ ======== ======= ======== ========== ======

The overflow counts gcell edges over the adjusted capacity, all of which
still have free tracks. Every row is timed under the functional
constraints. The worst setup paths of the flow run from the
partitions' answers to the merge registers at the east end of the spine
(``u_merge.merged_index``).

In run 23 the sign-off command then failed on the core reset in the shift
mode::

  fail hold/shift/SS: -0.020729 ns (at least 0), rst_n to u_core_reset_sync.first$_DFF_P_/D

The functional constraints leave the resets without a hold check, and the
shift round had been kept off every data pin. In run 24 it also pads the
first stages of the reset synchronizers, and the slack and electrical checks
passed. The sign-off command's slacks on run 24 are given in the following
table.

===== ========== ========== ==========
Mode  Corner     Setup, ps  Hold, ps
===== ========== ========== ==========
func  SS         +34.1      +10.4
func  TT         +144.1     +6.5
func  FF         +188.6     +5.4
shift SS         +745.2     +10.4
shift TT         +835.4     +6.5
shift FF         +882.0     +4.3
===== ========== ========== ==========

The worst setup path of the sign-off run runs from the install sequencer's
operation register to ``ins_done_index[3]`` (+34.1 ps), ahead of a
partition's answer into the merge (+36.9 ps). The worst functional hold at
FF is that of ``res_credit`` into the credit register (+5.4 ps).

3 Clock Tree
============

The insertion delay and skew at the port registers, from the clock report of
run 24, are given in the following table.

===================== ============== ======== ============== ========
Group                 SS late, ps    SS skew  FF early, ps   FF skew
===================== ============== ======== ============== ========
clk port registers    641.7 to 658.4 16.7     301.5 to 306.0 4.5
clk all registers     641.7 to 659.4 17.8     301.5 to 311.7 10.2
apb_clk registers     133.1 to 136.0 2.8      59.0 to 62.1   3.1
===================== ============== ======== ============== ========

The sign-off command's clock checks passed on run 24, with a mean arrival
of 623 ps at SS, 12.2 ps of skew among the registers, 7.2 ps at the port
registers and a clock edge of 25.3 ps at TT.

The partitions' clock pins are reached at 244 to 251 ps at SS, which with the
view's 375 ps puts the partitions' latest registers at 619 to 626 ps, 26 to
33 ps ahead of the top's mean. The register files are clocked at 662 to
669 ps.

4 Results
=========

The runs are compared in the following table. Slacks are those of the
sign-off command on the routed layout, the worst over both modes and all
three corners. Area counts the top's cells and its two register files, and
leaves out the partitions.

================= ======== ======== ======== ======== ======== ========
Figure            Run 11   Run 12   Run 13   Run 14   Run 23   Run 24
================= ======== ======== ======== ======== ======== ========
Partition views   placed   routed   routed   routed   later    later
Setup slack, ps   +52.3    +50.9    -8.9     +50.9    +34.1    +34.1
Hold slack, ps    -288.3   -5.8     +5.9     +5.9     -20.7    +4.3
Ports unbuffered  5        0        0        0        0        0
Router violations 0        0        0        0        0        0
Cells             14,845   19,855   19,894   19,885   19,304   19,306
Hold buffers      2,637    4,192    4,231    4,222    3,255    3,257
Area, um2         2,562    2,970    2,974    2,973    2,912    2,912
================= ======== ======== ======== ======== ======== ========

SLVT cells are 1,098 of the 19,306 of run 24 (5.7%).

Most of the hold buffers (3,077 of 4,192 in run 12) pad the data pins of
port registers. An input's hold window counts from the mean arrival of a
tree of 650 to 680 ps, so the 5% derates alone open about 65 ps between
the reference register's early edge and a port register's late one.

5 Open
======

Of the sign-off command's checks only slack, electrical, clocks and
placement were run on run 24, and all four passed. Routing, DRC, LVS, grid,
IR drop and power were not run, nor flat timing across the partitions, the
scan shift simulation or the equivalence of the routed netlist. The
placement check reports a utilization of 550%, because it counts the
partitions against the spine's rows. The register files have no layout in the kit, so their cells stay
empty in the GDS, and timing through them rests on a typical-only view and
is an estimate.

The partition's view of run 24 gives 229 ps as its shortest and 375 ps as
its longest insertion delay at SS (121 and 197 ps at FF). The top's tree is
balanced to the longest, so paths from the partition's early registers to
the top carry hold buffers. The partition has grown to 117.72 um, and the
die with it to 428.3 x 283.8 um, an aspect of 1.51 against the plan's 1.6.
