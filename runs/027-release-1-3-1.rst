=======================
027 Release 1.3.1
=======================

.. ---------------------------------------------------------------------------
.. 027-release-1-3-1.rst  release run of the SRAM hold and SLVT changes
.. ---------------------------------------------------------------------------

Release 1.3.1 is commit 0fdcf35. It keeps the RTL, testbench, constraints
and synthesized netlists of release 1.3 and changes two steps of the
flow. The partition's routed ECO pads every hold end other than a flop
input to 8 ps with the router's crosstalk terms, and all such ends that it
padded in this release are SRAM pins (run record 026). The top's fill
stage returns SLVT cells with at least 60 ps of setup slack with the terms
to LVT until the SLVT share is 27% (specification, section 10.1).

1 Runs
======

Runs 117 and 118 are a candidate ``make signoff`` of commit ed020d6, which
held the partition change alone, on a clean clone with an empty build
folder. Both levels ended SIGNOFF PASS, but the target check failed on the
top's SLVT share::

  check_targets: FAIL mfc_top       slvt_placed          4312 of 15106 cells SLVT, 28.5%, limit 28%

The top on the new partition views held about 60 more SLVT cells than
release 1.3's (26.9% of 15,812 cells), on 706 fewer cells in all. Run 119
rebuilt the fill stage of run 118 with the SLVT step on 4 threads, which
swapped 234 cells to LVT (4,078 of 15,106 cells SLVT, 27.0%), and its
sign-off slacks and screen figures equalled run 118's, since no cell on
a path within 60 ps of setup was swapped.

Runs 120 and 121 are the release's ``make signoff`` on a clean clone of
commit 0fdcf35 with an empty build folder, on 8 threads in 46 minutes.
Both levels end SIGNOFF PASS (28 and 29 items), and ``signoff run
--release`` passes on both levels of the same build. Every project check
passes but the crosstalk screen. ``make handoff``, ``make handoff-check``
and ``make base-netlist-check`` pass on the same build. Run 121's top is
byte for byte run 119's, which was built on 4 threads.

2 Figures
=========

The figures of the release against release 1.3 follow.

=============================================== ================== ==================
Figure                                          1.3 (runs 107/108) 1.3.1 (runs 120/121)
=============================================== ================== ==================
partition setup / hold, sign-off                +64.1 / +9.2 ps    +64.1 / +9.2 ps
top setup / hold, sign-off                      +61.8 / +14.4 ps   +52.9 / +15.1 ps
flat timing, SS setup / SS hold / FF hold       +62 / +36 / +9 ps  +53 / +36 / +9 ps
top's share of partition paths, in / out        0.362 / 0.565 ns   0.368 / 0.434 ns
power, partition / top                          78.7 / 340.0 mW    78.7 / 339.9 mW
IR drop VDD / VSS, top                          1.83 / 1.95%       1.83 / 1.95%
placed cells, partition / top's own             28,978 / 15,812    29,070 / 15,106
placed cells, block                             131,724            131,386
hold buffers, partition / top's own             1,654 / 3,059      1,746 / 2,388
repair buffers, top's own                       3,686              3,542
SLVT share of the top's placed cells            26.9%              27.0%
spares, partition / top's own                   2.34% / 1.92%      2.34% / 2.01%
SRAM clock lead, FF / SS                        14.5-36.7 /        14.5-36.7 /
                                                33.7-84.9 ps       33.7-84.9 ps
register file clock lead, FF / SS               28.3-30.1 /        15.1-16.6 /
                                                53.8-55.8 ps       38.9-40.3 ps
port cells from their pins, partition / top     2.30 / 4.79 um     2.30 / 4.79 um
partition input pin load, largest               1.68 fF            1.68 fF
partition port skew                             38.6 ps            38.6 ps
=============================================== ================== ==================

3 Crosstalk
===========

The screen's worst slacks with the router's crosstalk terms, with the
sign-off tables' slack in brackets, in ps, and the nets over the glitch
bound by the calibrated estimate, at SS and FF:

=================== ===================== =====================
Check               Partition             Top
=================== ===================== =====================
SS setup, func      +4.7 (+63.9)          -40.7 (+53.1), 19 ends
SS hold             +18.5 (+35.8)         +15.8 (+41.1)
FF setup, func      +162.3 (+198.5)       +90.0 (+159.2)
FF hold, both modes +3.4 (+9.3)           -25.8 (+15.2), 3 ends
nets over the bound 2,193 / 1,814         1,884 / 1,896
=================== ===================== =====================

The partition meets setup and hold with the terms at both corners and in
both modes. The top's misses are the port paths of run record 026,
section 4. Its nets over the bound are listed with their simulated peaks
in run record 028.

4 Base Layers
=============

The second build of commit 0fdcf35, in another folder on 8 threads, gave
the same checksums, which ``designs/base_layers.sha256`` records::

  226446302cc75dc138c97565815d84d6882f5f1270bec7fc2973096541736d19  partition/6_final.def
  333ccc6a6e25d542195f86e228f6f675ea6feb2497c068f3295dd7706f51b1df  partition/6_final.gds
  8bdcfde0ec54921c0ec4ae617cae71bb53eb9b8a2ae93c35ad2e1ce0c0437d5c  top/final.def
  6edd1b2a16b6022f605210388970d5863c36b52ccb1a4d1680e16b142beaf24e  top/final.gds

5 Not Run
=========

The sign-off record of ``runs/signoff.csv`` was not taken again, so it
holds release 1.3's figures, which the record item of both levels found
within its limits. The integration notes' clock insertion delays were not
measured again.
