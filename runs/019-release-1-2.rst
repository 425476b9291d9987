===================
019 Release 1.2 Run
===================

.. ---------------------------------------------------------------------------
.. 019-release-1-2.rst  make signoff of release 1.2 and its crosstalk screen
.. ---------------------------------------------------------------------------

Runs 79 (partition) and 80 (top) are one ``make signoff`` on a clean clone
of commit 9ee44dc with an empty build folder, on 8 threads, which took
25 minutes: both levels from synthesis to GDS, the sign-off command on
each level and the project's own checks. The sign-off command was then run
with ``--release`` on each level of the same build, and ``make handoff``,
``make handoff-check`` and ``make cell-count`` on it. A second clone of the
same commit was built to GDS in another folder. An earlier candidate build,
of a commit that differs from 9ee44dc only in documents, checks and the
pending list, gave the same DEFs, and its sign-off runs recorded the
figures of ``runs/signoff.csv`` (``signoff run --record``). Its first
``make signoff`` had failed when the disk filled during the sign-off runs,
and its own checks were not taken.

1 Sign-off
==========

Both levels end SIGNOFF PASS in ``make signoff`` and with ``--release``.
The main figures against release 1.1 follow.

=================================== =============== ===============
Figure                              1.1 (runs 42,   1.2 (runs 79,
                                    49)             80)
=================================== =============== ===============
partition setup / hold              +39.5 / +5.8 ps +66.0 / +6.7 ps
top setup / hold                    +66.4 / +5.7 ps +59.6 / +6.6 ps
partition register / port skew      56.7 / 29.9 ps  41.3 / 19.7 ps
top register latency at SS          580.2 ps        513.6 ps
partition / top power               78.3 / 336.3 mW 78.5 / 338.2 mW
IR drop VDD / VSS, top              1.82 / 1.94%    1.83 / 1.94%
placed cells, partition / top       27,076 / 12,597 27,577 / 12,720
hold buffers, partition / top       528 / 1,019     506 / 681
top's share in / out                0.495 / 0.471   0.589 / 0.487
                                    ns              ns
=================================== =============== ===============

The partition's setup rose with the SRAM clocks led at FF (run record
018), and its register skew fell as the SRAM buffers no longer sit on the
upper levels of its tree. The top's register latency fell by 67 ps with
the partition's insertion delay, and its hold buffers fell because each
north input now carries 120 um of M7 from its port cell to its repeater.
The input share rose to 0.589 ns on the partitions' ``rst_n``, which now
comes through a port cell at the north edge and its repeater.

2 Project Checks
================

Every project check of ``make signoff`` passes but the crosstalk screen
(section 3). The lines that decide the release's targets follow::

  port_cells: mfc_top input farthest 4.79 um, lkp_key[76] input810 (BUFx4_ASAP7_75t_R)
  port_cells: mfc_top output farthest 2.77 um, scan_out[9] output1005 (BUFx4_ASAP7_75t_R)
  port_cells: mfc_top inputs whose first cell is a delay cell: 0
  macro_clocks: mfc_partition FF 16 macro clock pins, lead 16.3 to 42.6 ps
  macro_clocks: mfc_partition SS 16 macro clock pins, lead 35.7 to 100.0 ps
  macro_clocks: mfc_top FF 4 macro clock pins, lead 21.6 to 24.3 ps
  macro_clocks: mfc_top SS 4 macro clock pins, lead 54.5 to 57.0 ps
  spare_reach: PASS mfc_partition share    2.46% of 27577 placed cells, limits 1.5% to 3.0%
  spare_reach: PASS mfc_partition reach    0 of 26898 logic cells beyond 40 um, farthest 34.8 um
  spare_reach: PASS mfc_top       share    2.56% of 12720 placed cells, limits 1.5% to 3.0%
  spare_reach: PASS mfc_top       reach    0 of 12394 logic cells beyond 40 um, farthest 34.0 um

Flat timing of the top with its partitions reads +60 ps of setup and +7 ps
of hold at SS, and +7 ps of hold at FF, in both modes. Scan shift passes on
all 48 chains (8 of the partition, 40 of the top), with the spare flops off
the chains, and the four-state simulation passes on the netlist.
The hand-off Liberty of the top gives its largest input pin load as
2.44 fF (``make handoff-check``).

3 Crosstalk
===========

The screen runs on the sign-off extraction of both levels with the bound
of 0.30 (specification section 8.4). The clock rule passes at both levels:
all 238 clock nets of the partition above its registers and all 62 of the
top carry double spacing. The rest fails as the following tables give.

The nets over the bound are counted by class in the following table, at
SS and FF.

=============== =============== ===============
Class           Partition       Top
=============== =============== ===============
key broadcast   230 / 172       1,057 / 831
answer return   22 / 15         52 / 46
install         140 / 110       398 / 363
configuration   101 / 47        252 / 224
clock           0 / 0           0 / 0
reset           0 / 0           3 / 2
scan enable     0 / 0           7 / 5
other           969 / 645       1,146 / 953
all             1,462 / 989     2,915 / 2,424
=============== =============== ===============

With the router's crosstalk terms the worst slacks read as follows, beside
the same timing with the terms off, which equals sign-off's tables.

=================== ===================== =====================
Check               Partition             Top
=================== ===================== =====================
SS setup, func      -121.2 ps (+62.0),    -257.5 ps (+59.8),
                    131 ends              803 ends
SS hold, func       -49.8 ps (+23.7)      -64.7 ps (+6.6)
FF setup, func      +145.0 ps (+210.0)    +100.3 ps (+180.2)
FF hold, func       -33.4 ps (+6.9),      -50.4 ps (+7.7),
                    593 ends              1,272 ends
FF hold, shift      -33.4 ps (+6.9)       -65.8 ps (+7.7)
=================== ===================== =====================

The figures stand close to those of release 1.1 (run record 017): the new
port cells, spares and clock leads neither cause nor cure the crosstalk
that the key broadcast and the dense logic carry. The three fixes of run
record 017 were not repeated, and the miss stands on the pending list.

4 Base Layers
=============

The two builds of commit 9ee44dc gave the following checksums, equal at
both levels, which ``designs/base_layers.sha256`` records from the build of
runs 79 and 80. ``make base-layers-check`` passes on the second build::

  693f00bf90037877db868d9a7f5bf4dcda0e08d73b182873d5596145ee9dc925  partition/6_final.def
  199f325d071903e260cdff2c14226ea8aae1b3ad0bd744beb02570226b733d68  partition/6_final.gds
  3c41219a0939410d1d80175eac20dd18e297399fa6a2aca8408a5abdd1b64294  top/final.def
  9b070767d7b5ed0b0aa2d043d4e3d21ddfd4cf3d2d70248987f8ccf51202f17c  top/final.gds

5 Not Run
=========

The crosstalk screen fails as section 3 gives, so ``make signoff`` ends
with a failure of its own checks, while both sign-off runs pass. The
candidate build's first ``make signoff`` is not counted: the disk filled
during its sign-off runs, whose power, drop and top checks then could not
write their results. The noise margin run and the bad cases were run on
the candidate build, not on this one. The top's power and drop use the
partitions' sign-off figures of the same build.
