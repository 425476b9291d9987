======================================
021 Partition Port Cells at Their Pins
======================================

.. ---------------------------------------------------------------------------
.. 021-partition-port-cells.rst  partition port cells and pin loads
.. ---------------------------------------------------------------------------

Release 1.2 placed the partition's port buffers with its logic. Seventeen
first or last cells stood farther than 50 um from their pins, and 13 inputs
met a hold delay cell before their buffer. ``scan_en`` drove its tree
directly, and the pin loaded 32.8 fF in the SS timing view, because the
wire to the tree's first cell, 142 um away, hung on it::

    port_cells: mfc_partition input farthest 142.28 um, scan_en rebuffer497 (BUFx3_ASAP7_75t_R)
    port_cells: mfc_partition output farthest 95.68 um, rsp_valid output495 (BUFx6f_ASAP7_75t_R)
    pin_loads: mfc_partition_SS 453 input pins, largest 32.80 fF on scan_en, ...

Runs 81 and 82 rebuild the partition from its scan floorplan (release 1.2's
synthesis and floorplan databases) and runs 83 to 85 the top on run 82's
views, all on 4 threads. The release flow at 4 threads repeats run 79's
partition exactly, so every difference below comes from the changes.

1 Partition
===========

Each port but ``clk`` gets a buffer of its own before global placement,
``scan_en`` included once its case analysis is lifted, and the buffer is
held FIRM on the free row place nearest its pin by the procedure that the
top's north strip uses, now shared by both levels. The scan input buffers
are held the same way when the chains are stitched, and the tree's root
buffer moves to the pin once the tree is built. The cell and the net
between it and the pin are dont-touch, so the repairs build the
``scan_en`` tree and pad hold behind the cell. The south rows start 1.08 um
above the pins and already carry taps, so no rows were added.

Run 81 used the buffer that the port step picks by default (BUFx2). The
``cmd_valid`` cell then drove 14.2 fF into eight loads, and the routed
setup slack fell to +3.1 ps on that port::

     8   14.2   84.9   64.2  977.3 v input442/Y (BUFx2_ASAP7_75t_R)
                                  ...
                                  3.1   slack (MET)

The new placement also gave a clock tree from whose level-2 buffer the two
bucket SRAMs of subtable 1 could reach a lead of only -3.2 and -0.8 ps at
FF, and 1,264 hold buffers, most on those SRAMs' write data. The same run
without the root move gave 1,242, so the move was not the cause. Run 82
uses BUFx4 for every port cell, which drives the command fan-out, and its
SRAM leads came out within 15 to 36 ps at FF.

2 Top
=====

Run 83, the release 1.2 top flow on run 82's views, missed the input share
on ``rst_n``. The four partitions' pins hung six buffers deep in the top's
reset tree, behind a BUFx2 that drove 22 loads::

    22   14.5  113.9   80.6  896.1 ^ rebuffer3324/Y (BUFx2_ASAP7_75t_R)
               103.1   31.5 1197.9 ^ u_partition0/rst_n (mfc_partition)
    check_targets: FAIL mfc_top top_share_in_func worst 0.628 ns at u_partition0/rst_n

The path kept 148 ps of slack against the partition's timing view, so no
repair shortens it, and release 1.2 met the share by 11 ps only. Run 84
gives the four pins an inverter of their own on the reset register's
output, held dont-touch because the timing repair first sized it down to an
INVx1 in SLVT. The pins then read 0.561 to 0.564 ns. Its register file
bank 0, however, was fed for 18.6 ps of lead at SS on placed wires and
routed to 4.4 ps, under the window of 10 ps. Run 85 chooses the register
file feeds against a placed SS window of 30 to 70 ps, 20 ps inside the
routed one, and passes.

3 Results
=========

Sign-off figures are from ``signoff run --only slack,clocks,electrical,parasitics``
on scratch configurations of the build, and the rest from the project's
checks on the same build.

=================================== ============= ============= =============
Figure                              Release 1.2   Run 82 and    Target
                                    (runs 79, 80) run 85
=================================== ============= ============= =============
farthest partition input cell       142.3 um      2.30 um       10 um
farthest partition output cell      95.7 um       2.03 um       10 um
largest partition input pin load    32.8 fF       1.46 fF       10 fF
partition setup / hold (sign-off)   +66.0 /       +46.9 /       pass
                                    +6.7 ps       +5.6 ps
partition port skew                 19.7 ps       40.7 ps       50 ps
partition cells / hold buffers      27,577 / 506  28,117 / 792  2,460 hold
top setup / hold (sign-off)         +59.6 /       +41.9 /       pass
                                    +6.6 ps       +2.2 ps
top's own cells / hold buffers      12,720 / 681  13,257 /      2,370 hold
                                                  1,113
top share in / out                  0.589 /       0.524 /       0.600 ns
                                    0.487 ns      0.432 ns
flat timing SS setup / SS hold /    +60 / +7 /    +42 / +2 /    pass
FF hold                             +7 ps         +5 ps
block cells                         123,028       125,725       130,000
=================================== ============= ============= =============

The partition's SRAM leads are 15.4 to 35.9 ps at FF and 34.7 to 83.5 ps at
SS, and the register files' 28.6 to 30.2 and 48.7 to 50.2 ps. Spares pass
at both levels (24.9 and 32.4 um reach). The partition's placement and
CI netlist pass the floorplan check, equivalence and the early sign-off
run, and every chain shifts at both levels.

The new placement costs setup and hold padding: the worst partition path
is still a key register into a bucket compare, with 19 ps less slack, and
497 of the 792 hold buffers pad the key registers, whose clocks come late
behind their gates. The port skew doubled on an install buffer register,
and the partition's largest insertion delay grew from 331 to 361 ps at SS,
on the flow's extraction, behind SRAM buffers that load one level-2 net. First global route overflow
rose from 127 to 819 edges in the key band, and detailed routing ended
clean. The flat timing run passed only once the partition's extraction
coupled the wires of ``cmd_select`` and ``cmd_valid``, which the top ties
to one net. The check now passes that one warning (STA-3493) for those two
nets alone, and its bad case still fails.

``make port-cells`` bounds the partition at 10 um, and fails on a copy of
run 82 with two port cells moved 20 um and a third turned into a delay cell
(``make port-cells-bad``), and on release 1.2's database with 77 cells. The
new ``make pin-loads`` fails on release 1.2's views (32.80 fF at SS, 33.53 fF
at FF) and on ``tests/cases/pin_loads_bad.lib`` (``make pin-loads-bad``).

4 Not Run
=========

The whole sign-off command, its power, IR drop, DRC and LVS checks, the
crosstalk screen, the four-state simulation and the hand-off were not run
on these builds. The base layer checksums of release 1.2 no longer apply to
them.
