=======================================
013 Top Bump Lattice and M7 Stripes
=======================================

.. ---------------------------------------------------------------------------
.. 013-top-bumps-m7-stripes.rst  IR drop of the top closed
.. ---------------------------------------------------------------------------

Runs 36 to 38 are the top rebuilt by ``make route-top`` (8 threads) on the
partition of run 34, with a new bump lattice, a new channel width and M7
offset (run 36), a pair of M7 stripes over each partition column's centre
line (run 37), and two repairs that run 37's sign-off called for (run 38).
The sign-off IR check was run alone on scratch copies, and the whole
sign-off of the top with ``--record`` on each run.

1 Bump Lattice
==============

The top's drop had stood open as two 'tool:' rows since run 27 (VDD 3.32%,
VSS 4.28%, against 2.5%), and the project's grid estimate read VSS at twice
VDD (1.34% against 0.64%). The estimate showed the cause. Both rails had a
50 um lattice laid from the die origin, so a VDD column ran 6 to 8 um from
every partition's vertical centre line and the nearest VSS column 17 to
19 um from it, and the die's 283.77 um height held six VDD rows but only
five VSS rows (54 pads against 45). Swapping the two lattices swapped the
estimate's figures, so the grid itself was not at fault.

The bump generator now fits one checkerboard to the partitions' centres,
with VDD and VSS alternating along every row and column (specification
section 9.3). Each rail has 50 pads, and every partition centre has a pad of
each rail 13.48 um away on its own centre line. The generator fails if the
partitions do not stand in two rows and two columns, or if the rails' pad
counts differ; each case was seen to fail once on a moved copy of the
database. On the layout of run 28 the sign-off IR read VDD 2.44% and VSS
2.86%, and the estimate 0.80% and 0.81%.

2 M7 Stripes
============

The solver loads each partition's current at the middle of each of its M6
pins. That node lay 0.89 to 1.05 um of M6 from a VDD via up to M7 and 1.65
to 1.81 um from a VSS via, and swapping the rails moved the miss to VDD.
The two partition columns' centre lines were 214.056 um apart, which is
3.456 um modulo the 5.4 um M7 pitch, so no M7 offset could put both midway
between a VDD and a VSS stripe. A channel of 11.016 um in place of 11.88 um
makes that 2.592 um, near the half pitch of 2.7 um, and an M7 offset of
0.648 um then puts every centre line 1.40 um from VDD and 1.30 um from VSS.
The outline shrinks to 451.656 x 283.77 um (1.592:1).

3 Stripes over the Centre Lines
===============================

The first IR-only run on run 36 read 1.11% and 1.31%, with the worst points
at the hit-bit register files. That run took no current from the partitions,
since the partition's power reaches an IR-only run only where the
configuration states it. The whole sign-off of run 36 read::

  FAIL  ir           0 of 2 items passed, 523 s
          fail drop/VDD: 2.744 % (at most 2.5), 17.3 mV at u_partition3 (332.424, 61.203)
          fail drop/VSS: 2.699 % (at most 2.5), 17 mV at u_partition1 (119.232, 61.587)

An IR-only run on a scratch copy of the configuration that states each
partition's 78.314 mW of its own sign-off reproduced these two figures, and
served to judge the next step. Both rails now miss alike, by the 1.30 to
1.40 um of M6 between the loaded node and the nearest via. Run 37 adds one
VDD and one VSS M7 stripe 0.42 um to each side of each partition column's
centre line. Detailed routing ends with no violation and global routing
with 6 overflowed edges.

4 Scan Enable Slew and Port Hold
================================

Run 37 met the drop but its sign-off failed two other checks::

  fail slew/func/SS: 40 pins over; worst u_broadcast.cmd_key[160]$_DFF_P_/SE
       0.3597 ns (at most 0.32)
  fail hold/func/TT: -0.000757 ns (at least 0), res_credit to
       u_result_port.credit_return$_SDFF_PP0_/D

The top's repair of the design ran with ``scan_en`` held by the functional
case analysis, so it passed the scan enable's tree by. It now runs with the
case analysis lifted, as the partition's does. The input port paths count
their budgets from the register nearest the mean clock arrival, which
sign-off picks for each corner alone and the flow over SS and FF at once, so
the flow saw ``res_credit`` met where sign-off did not. The ECO now pads
paths from input ports to a hold margin of 25 ps (977 buffers on 382
endpoints) beside the 10 ps of the others. On run 38 the slack, electrical
and clock checks pass.

4 Results
=========

The figures before and after are listed in the following table. Run 35 is
the top of run record 012, with the old lattice. IR figures are those of the
whole sign-off of each run.

=========================== ========= ========= ========= =========
Figure                      Run 35    Run 36    Run 37    Run 38
=========================== ========= ========= ========= =========
IR drop VDD                 3.32%     2.74%     1.83%     1.83%
IR drop VSS                 4.28%     2.70%     1.94%     1.94%
Output share, ns            0.588     0.500     0.584     0.543
Input share, ns             0.590     0.583     0.531     0.569
Outline width, um           452.52    451.656   451.656   451.656
=========================== ========= ========= ========= =========

With the partition's own drop (0.36% on each rail in its sign-off) the
block's drop on run 38 is 2.18% on VDD and 2.30% on VSS, against the
requirements' 3% per rail. The whole sign-off of both levels on this layout is given in the
README.
