============================================
015 Hold and Repair Buffers at Their Causes
============================================

.. ---------------------------------------------------------------------------
.. 015-hold-repair-buffers.rst  buffer recovery of release 1.1
.. ---------------------------------------------------------------------------

Runs 39 to 49 rebuild the partition and the top from the layouts of
release 1.0 with the changes that the buffer census (run record 014)
pointed to. Every run took the flow from the placed database of its level
on 4 or 8 threads, about 40 s for the partition and 60 s for the top, and
was judged on the flow's own routed extraction. Runs 41, 42 and 49 were
then taken through the sign-off command, and runs 42 and 49 through the
project's own checks. The function of the design is unchanged: the RTL,
the testbench and the constraints are those of release 1.0.

1 Partition
===========

The census put 1,924 of the partition's 4,919 hold buffers on scan hops and
2,177 on SRAM inputs, and found 1,223 chains that kept 10 ps or more of hold
without their buffers. Three causes were taken in turn.

Margins. Every stage padded hold to 10 ps on its own parasitics, and the
ECO round, which starts whenever routed hold is under the margin, padded
1,370 more cells to lift the worst end from +8.2 to +14.2 ps. Run 39 set the
margin to 0 before routing and 5 ps on the routed partition, which left
2,895 hold buffers and moved the worst setup path, a bucket write with
three delay cells (245 ps of them at SS), from +91.4 to +39.7 ps.

SRAM clocks. The SRAMs' library hold time is 50 ps, and 1.0 clocked them in
the registers' window. Run 40 moves each SRAM buffer up the tree towards
50 ps ahead of the registers' mean arrival at SS (``sram_clock_lead``). The
SRAM input buffers fell from 1,499 to 599, but the scan hops rose from 581
to 1,228, since the hops sit at the margin and any change of the tree
moves them.

Scan order. Chains were stitched by location before the tree, so 3,516
hops ran between flops on different leaf buffers. Run 41 regroups each
chain after the tree, leaf by leaf (``flow/scan_order.tcl``), which leaves
507 such hops and 1,945 hold buffers. Its sign-off timing read::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  figures: period_ns=1 setup_slack_ns=0.054824 hold_slack_ns=0.011612

Hold repair options. On the top (section 2) the repair was seen to pad ends
well past its margin. Run 42 has the hold repair of both levels aim at the
margin alone (Build Tools, section 3.3) and sets the routed
margin of the partition to 8 ps: 0.5 ps between the flow's extraction and
sign-off's on the 1.0 layout, and up to 6 ps by which flat timing reads hold
inside a block worse than the block alone. It holds 528 hold buffers.

The figures of the partition follow.

=============================== ========== ========== ========== ==========
Figure                          Run 34     Run 39     Run 41     Run 42
                                (1.0)
=============================== ========== ========== ========== ==========
hold buffers                    4,919      2,895      1,945      528
of which on scan hops           1,914      581        n/a        38
of which on SRAM inputs         1,918      1,499      n/a        7
placed cells                    31,467     n/a        n/a        27,076
routed setup, flow (ps)         +91.4      +39.7      +38.7      +37.2
routed hold, flow (ps)          +14.2      +6.2       +11.9      +8.3
setup, sign-off (ps)            +95.2      n/a        +54.8      +39.5
hold, sign-off (ps)             +13.7      n/a        +11.6      +5.8
port skew, sign-off (ps)        28         n/a        n/a        29.9
global route overflow           14         13         40         39
=============================== ========== ========== ========== ==========

The scan and SRAM counts of run 34 and 39 walk from each buffer to its
root driver, and those of run 42 come from ``make cell-count``, so they
differ from the census's figures by the buffers that lie on more than one
kind of path. The overflow of the first global route rose from 14 to 39
edges with the regrouped chains (wire length 338,342 um to 340,290 um in
sign-off). The repairs and detailed routing cleared it, and sign-off routing
and DRC pass.

2 Top
=====

The census put 3,475 of the top's 4,735 hold buffers on input port paths,
where they added a median 120.6 ps to paths that missed by 29.7 ps, and
5,071 of its 8,532 repair buffers on nets into and over the partitions,
buffered by the router against crosstalk, which no sign-off limit asks
for. Both were taken at their causes, on the partition of run 41 (runs 43
to 48) and then of run 42 (run 49).

Crosstalk cures. Run 43 turns them off (Build Tools, section 3.3). The
repair at global route then inserted 28 buffers in place of 5,071, and the
repair buffers fell to 3,451. Two side effects were mended in the flow:
design repair after global placement no longer built the scan enable tree,
so it now runs with ``scan_en`` free and builds it of inverter pairs, which
the stitch check walks. The port buffers rose from 483 to 926, because
``buffer_ports`` then also buffers the inputs that it passed by before.
Run 43 also regrouped the top's eight chains by leaf (1,141 hops between
leaves to 168) and set the margins to 0 before routing and 6 ps routed. It
held 5,372 hold buffers, more than 1.0, all of them plain BUFx2 and BUFx4.

Delay cells. The top's dont-use list barred the HB delay cells that the
partition frees for hold. Run 44 frees them too (4,077 hold buffers). The
fill stage then stopped on the project's port check, because the repair
puts a delay cell between a port and its held buffer, which now counts as
the port's buffer.

Input ports. Run 45 lowers the ECO's port margin from 25 to 12 ps, the
largest difference between the flow and sign-off on the ports of the 1.0
layout (11.8 ps at SS, 5.6 ps at FF), and run 46 leaves the ports unpadded
until the routed ECO. Run 47 repeats run 46 with the 25 ps port margin to
price it (283 buffers). An input port path of run 46 still carried four
delay cells, 80 ps at FF, where it missed by 26 ps::

  13.4  286.1 v rebuffer648/Y (BUFx2_ASAP7_75t_R)
  30.6  316.7 v hold8369/Y (HB3xp67_ASAP7_75t_R)
  22.6  339.3 v hold8370/Y (HB2xp67_ASAP7_75t_R)
  13.1  352.4 v hold9555/Y (HB1xp67_ASAP7_75t_R)
  13.7  366.0 v hold10365/Y (HB1xp67_ASAP7_75t_R)
         53.8   slack (MET)

Run 48 has the repair aim at the margin alone (Build Tools, section 3.3),
which leaves 1,675 hold buffers. Run 49 is the same flow on the partition
of run 42.

The figures of the top follow. Repair buffers are the ``rebuffer``,
``load_slew``, ``max_length`` and ``wire`` cells, and port buffers the
cells that the port buffering names ``input`` and ``output``
(``make cell-count`` counts 938 port buffers in run 49, the hold delay cells
at ports included). The ECO of runs 38 to 48 left the exception of its port round in
the session, so its closing hold covers the input ports alone (Maipo-MFC
Design Review, section 4.3, B1). Run 49's flow reports both figures.

=========================== ======= ======= ======= ======= ======= =======
Figure                      Run 38  Run 43  Run 45  Run 46  Run 48  Run 49
                            (1.0)
=========================== ======= ======= ======= ======= ======= =======
hold buffers                4,735   5,372   3,769   3,131   1,675   1,019
repair buffers              8,532   3,451   3,442   3,435   3,435   3,235
cells named input, output   483     926     926     926     926     922
routed setup, flow (ps)     +54.5   +55.2   +74.2   +66.5   +66.5   +69.7
port hold, flow (ps)        +25.1   +25.3   +16.8   +18.7   +12.1   +11.6
routed hold, flow (ps)      n/a     n/a     n/a     n/a     n/a     +6.8
global route overflow       7       n/a     8       8       8       2
=========================== ======= ======= ======= ======= ======= =======

3 Sign-off of Runs 42 and 49
============================

The whole sign-off of run 42 and then of run 49 was run with ``--record``
on the same build, 9 and 14 minutes on 8 threads, followed by the project's
checks. Both levels end::

  SIGNOFF PASS mfc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record item is not applicable in a recording run, so a plain run counts
one item more. The figures follow, beside release 1.0.

=================================== ================ ================
Figure                              1.0 (runs 34/38) 1.1 (runs 42/49)
=================================== ================ ================
partition setup / hold (ps)         +95.2 / +13.7    +39.5 / +5.8
partition port skew (ps)            28               29.9
partition power (mW)                78.3             78.25
partition IR drop VDD / VSS         0.36% / 0.36%    0.36% / 0.36%
top setup / hold (ps)               +56.5 / +8.8     +66.4 / +5.7
top power (mW)                      338.05           336.3
top IR drop VDD / VSS               1.83% / 1.94%    1.82% / 1.94%
mutants, partition / top            26 / 30 of 30    26 / 30 of 30
flat timing SS setup / SS hold /    +60 / +36 / +13  +62 / +13 / +6
FF hold (ps)
top shares in / out (ns)            0.569 / 0.543    0.495 / 0.471
cells as placed, block              146,965          120,901
=================================== ================ ================

The worst hold paths are a partition's write data into a bucket SRAM at FF
(+5.8 ps) and the hit-bit write address into a register file at the top
(+5.7 ps), both padded to the routed margin in the flow and read 2.5 ps and
0.3 ps lower by sign-off. The partition's worst setup path moved from the
SRAM write data to ``cmd_valid`` into the install slot register (+39.5 ps),
since delay cells on the write data no longer hold it back. Flat timing,
scan shift through every chain, the four-state simulation and the target
check pass on this build.

4 Census of Release 1.1
=======================

``make buffer-census`` on the build of runs 42 and 49 classes the hold
buffers that are left as follows. Two of the top's buffers pad paths that
only the shift mode constrains (a scan input's first hop and a reset's
first synchronizer stage). The first run of the census on this build
stopped on them as unclassified, and the census now classes such buffers by
the shift mode.

================================= ================ ================
Path                              Partition        Top
                                  buffers (chains) buffers (chains)
================================= ================ ================
port input                        448 (435)        969 (764)
scan hop                          38 (36)          3 (3)
SRAM or register file input       20 (13)          3 (3)
register to register              22 (22)          0
partition output to top register  n/a              44 (22)
all                               528 (506)        1,019 (792)
================================= ================ ================

No chain of the partition keeps 10 ps or more at its binding corner
without its buffers, and 101 of the top's 792 chains do (115 buffers).

The clock arrivals moved with the SRAM buffers. The partition's registers
spread over 56.8 ps at SS (48.9 ps in 1.0), and its SRAMs lie 58.6 ps ahead
of the registers' mean on average. The top's registers sit at a mean of
580.3 ps at SS (533.0 ps in 1.0), because the partition's largest insertion
delay rose with that spread.

5 Not Done
==========

The census also showed that the top's registers sit 533 ps behind its
clock port, ten buffer levels deep, so the 5% derates take 53 ps at SS from
every input port path, whose budget counts from a reference register's
latency with no common path credited. A trunk along the spine with a late
split would shorten that latency. It was not built, because the targets of
this release were met without it: the input ports now carry about one
delay cell each (881 of the top's 1,019 hold buffers end in the request and
install key registers). The partition's register spread was not brought
under 49 ps. It rose to 56.8 ps at SS with the SRAM buffers that now hang
on the upper levels of its tree, while its port skew stays at 29.9 ps.

The key broadcast keeps its topology and its RTL. Once the crosstalk
cures were off, the top's repair buffers fell to 3,235, of which 1,821 lie
on the key behind the request and broadcast registers, so a register copy
for each pair of partitions, which would change the architecture, was not
needed for the goal of 4,270.

Runs 43 and 44 were built in the main build folder and overwritten, so
their overflow and some counts are not known, and run 44 did not reach the
fill stage. The scan and SRAM counts of runs 41 and 45 to 48 were not
taken.
