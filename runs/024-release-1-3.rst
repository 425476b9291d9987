===================
024 Release 1.3 Run
===================

.. ---------------------------------------------------------------------------
.. 024-release-1-3.rst  make signoff of release 1.3 and its crosstalk screen
.. ---------------------------------------------------------------------------

Runs 107 (partition) and 108 (top) are one ``make signoff`` on a clean
clone of commit 8d309f8 with an empty build folder, on 8 threads, which
took 34 minutes. The sign-off command was then run with ``--release`` on
each level of the same build, and ``make cell-count``, ``make handoff`` and
``make handoff-check`` on it. A second clone of the same commit was built
to GDS in another folder at the same time. The figures of
``runs/signoff.csv`` were recorded by the sign-off command (``--record``)
from candidate builds of the same flow: the partition of runs 104, whose
DEF equals run 107's, and the top of run 106, built on 6 threads from run
105's clock stage.

Runs 104 and 105 were the first candidate, a ``make signoff`` of the merged
flow with the top's placed hold repair still timed with the crosstalk
terms. Both sign-off runs failed only their record (cell area 2.9% over
release 1.2's on the partition, 23.6% on the top), and the target check
failed the top's output share at 0.658 ns on ``u_partition1/cfg_rdata[14]``,
which two HB3 delay cells of that repair had lengthened (Maipo-MFC Design
Review, section 4.5, D3). Run 106 rebuilt the top from run 105's clock
stage with that repair on sign-off's own timing, and the share read
0.565 ns.

1 Sign-off
==========

Both levels end SIGNOFF PASS in ``make signoff`` and with ``--release``
(28 and 29 items). The main figures against release 1.2 follow.

=================================== =============== ===============
Figure                              1.2 (runs 79,   1.3 (runs 107,
                                    80)             108)
=================================== =============== ===============
partition setup / hold              +66.0 / +6.7 ps +64.1 / +9.2 ps
top setup / hold                    +59.6 / +6.6 ps +61.8 / +14.4 ps
partition port skew                 19.7 ps         38.6 ps
partition / top power               78.5 / 338.2 mW 78.7 / 340.0 mW
IR drop VDD / VSS, top              1.83 / 1.94%    1.83 / 1.95%
placed cells, partition / top       27,577 / 12,720 28,978 / 15,812
hold buffers, partition / top       506 / 681       1,654 / 3,059
repair buffers, top                 2,852           3,686
top's share in / out                0.589 / 0.487   0.362 / 0.565
                                    ns              ns
SLVT share of the top's cells       1.1%            26.9%
=================================== =============== ===============

The block holds 131,724 placed cells against the target of 130,000. The
repairs that see crosstalk pad the top's input port paths (1,111 hold
buffers on ``request_key``, 809 on ``install_key``) and the key broadcast
(671), and choose SLVT cells for speed.

2 Project Checks
================

Every project check of ``make signoff`` passes but the crosstalk screen.
The lines that decide the release's targets follow::

  check_targets: PASS mfc_top       top_share_in_func    worst 0.362 ns at u_partition1/cfg_wdata[29], budget 0.600 ns
  check_targets: PASS mfc_top       top_share_out_func   worst 0.565 ns at u_partition1/rsp_status[0], budget 0.600 ns
  port_cells: mfc_partition input farthest 2.30 um, clk clkbuf_0_clk (BUFx12_ASAP7_75t_R)
  port_cells: mfc_partition output farthest 2.03 um, rsp_status[0] output494 (BUFx4_ASAP7_75t_R)
  port_cells: mfc_top input farthest 4.79 um, lkp_key[76] input810 (BUFx4_ASAP7_75t_R)
  pin_loads: mfc_partition_SS 453 input pins, largest 1.46 fF on clk, median 0.75 fF, 90% at most 0.81 fF, 0 above 10 fF
  spare_reach: PASS mfc_partition share    2.34% of 28978 placed cells, limits 1.5% to 3.0%
  spare_reach: PASS mfc_top       share    1.92% of 15812 placed cells, limits 1.5% to 3.0%

The SRAM clocks lead by 14.5 to 36.7 ps at FF and 33.7 to 84.9 ps at SS,
and the register files by 28.3 to 30.1 and 53.8 to 55.8 ps. Flat timing
of the top with its partitions reads +62 ps of setup and +36 ps of hold at
SS and +9 ps of hold at FF. Scan shift passes on every chain and the
four-state simulation on the netlist.

3 Crosstalk
===========

The screen's worst slacks with the router's crosstalk terms follow, with
the sign-off tables' slack in brackets, in ps.

=================== ===================== =====================
Check               Partition             Top
=================== ===================== =====================
SS setup, func      +4.8 (+63.9)          -41.7 (+62.0), 42 ends
SS hold, func       +18.5 (+35.8)         +7.3 (+44.6)
FF setup, func      +162.2 (+198.5)       +93.9 (+170.2)
FF hold, func       -0.2 (+9.3), 1 end    -14.8 (+14.3), 16 ends
FF hold, shift      -0.2 (+9.3), 1 end    -14.8 (+14.3), 17 ends
=================== ===================== =====================

The partition's one miss is an SRAM write data pin
(``g_subtable[1].u_subtable.u_bucket.u_bank1.u_macro/wd_in[11]``). The top's
misses all lie on port paths: ``res_credit`` into ``credit_return``
(-41.7 ps), the install and lookup key inputs, whose wires cross a
partition on M7 or run along the spine inside the port budget, and
``res_index[7]``. The nets over the bound are counted by class in the
following table, at SS and FF.

=============== =============== ===============
Class           Partition       Top
=============== =============== ===============
key broadcast   248 / 190       341 / 247
answer return   29 / 16         16 / 9
install         133 / 101       312 / 289
configuration   145 / 79        162 / 142
reset           0 / 0           3 / 3
scan enable     0 / 0           5 / 4
other           1,316 / 878     709 / 589
all             1,871 / 1,264   1,548 / 1,283
=============== =============== ===============

By primary cause at SS, 1,425 of the partition's nets have a weak or slow
driver and 287 are hold padding, and at the top 558 are port wires, 466
weak drivers, 253 long wires on one layer and 199 hold padding. Against
release 1.2 the top's nets over the bound fell from 2,915 to 1,548, most
on the key broadcast (1,057 to 341), and the partition's rose from 1,462 to
1,871 with its hold padding.

4 Base Layers
=============

The two builds of commit 8d309f8 gave the following checksums, equal at
both levels, which ``designs/base_layers.sha256`` records from the build
of runs 107 and 108::

  2468fe1d5a4f07b2d4a07e03ef71ecd20cad7f4be3638e9d884ce85bc4d03b12  partition/6_final.def
  9d82a0e9b5e9aa7797198ecddd6f6256cbeba0766210c1e3d1c522a40dcb6d5c  partition/6_final.gds
  9255a27522b35686c513dc259c5d1f9dd628c7608aa7ab5549e3f8093543612d  top/final.def
  639514950da2053d1ff4fe8cf6cdc4692f25b7755b573ee6c66fe2e555e4a84a  top/final.gds

5 Not Run
=========

The calibration of the screen's glitch and delay estimates against a
circuit simulation was not finished, so the screen's rules are those of
release 1.2. The copy of the broadcast registers for each pair of
partitions was weighed and not made (run record 023). The RTL did not
change, so equivalence, mutants and coverage ran only inside the sign-off
command, and ``make base-netlist-check`` on the second build found the
synthesized netlists equal to the checksums of release 1.2. The
integration notes' clock insertion delays were not measured again.
