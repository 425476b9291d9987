=================================================
012 Partition SRAM Clocks, Spine Register Stage
=================================================

.. ---------------------------------------------------------------------------
.. 012-partition-clock-spine-stage.rst  boundary shares closed, hash redraw
.. ---------------------------------------------------------------------------

Runs 31 to 35 rebuild both levels by ``make final-partition`` and
``make route-top`` (8 threads) on three changes: the partition's SRAM clocks,
a spine register stage at the top, and the new draw of the hash matrix. The
project's target check was run on each top, and the whole sign-off of the
partition and the layout checks of the top on runs 34 and 35.

1 SRAM Clocks of the Partition
==============================

Run record 011 put the cause of the output budget's miss on the partition's
clock gates. Timing the routed partition of run 28 on its sign-off
extraction showed otherwise: every register sits in one window, and the
late sinks are the SRAMs, each hung behind a buffer beside its clock pin on
a leaf of the tree::

  registers  5,721   271.99 to 307.48 ps, mean 290.1 ps
  SRAMs         16   379.64 to 408.25 ps

The view's largest insertion delay is the SRAMs', and the top balanced each
partition clock pin by it, about 110 ps ahead of what the port registers
need. The tree script now moves each SRAM buffer up the tree, a level at a
time, while that brings its SRAM nearer the registers' mean. At the tree
stage of run 31 the mean is 300.4 ps and the SRAMs lie at 284 to 334 ps
(they were at 419 to 454 ps on the same estimate). The two buffers at each
partition clock pin of run 28 were removed.

2 Spine Register Stage
======================

On run 32 the output share fell from 0.747 ns to 0.713 ns, still over
0.600 ns. The path from ``u_partition3/rsp_rank[0]`` to
``u_merge.held_index[24]`` carried six hold buffers (224 ps at SS), all put
in by the repair on global routes, where the slack at FF was +9.2 ps against
a margin of 10 ps. At SS the top's merge registers, behind ten levels of
the top's tree, are clocked 23 ps before the partition's port registers,
and at FF 76 ps after them: the top's wire-heavy tree and the partition's
tree do not scale alike between the corners, so the boundary needs hold
padding at FF that setup pays for at SS.

Run 33 adds the spine register stage that specification section 8.2 plans
for this case. Each partition's answer enters a register beside its pins,
and the compares of the merge run in the next cycle. The latency grows from
12 to 13 cycles, against the bound of 17. The install sequencer still takes
the answer's status and index from the pins. The change had its own review
reading (design review section 4.2).

3 Hash Matrix
=============

Runs 34 and 35 carry the new draw of the hash matrix (specification section
4, design review section 4.1), whose signature group takes 3, 2, 3, 4 taps
by column. The partition's netlist is new, and its routed setup slack moved
from +41.2 ps (run 31) to +91.4 ps in the flow's report, within the spread
that a new netlist brings.

4 Results
=========

The figures of the five runs are listed in the following table. Shares are
those of the project's target check with propagated clocks, and sign-off
figures are those of the sign-off command on the final layouts.

=========================== ========= ========= ========= ========= =========
Figure                      Run 31    Run 32    Run 33    Run 34    Run 35
=========================== ========= ========= ========= ========= =========
Level                       partition top       top       partition top
Setup, ps                   +41.2     n/a       n/a       +95.2     +66.1
Hold, ps                    +14.5     n/a       n/a       +13.7     +7.7
Output share, ns            n/a       0.713     0.537     n/a       0.588
Input share, ns             n/a       0.565     0.587     n/a       0.590
Power, mW                   n/a       n/a       n/a       78.3      338.0
=========================== ========= ========= ========= ========= =========

Run 31 slacks are from the flow's report on the routed partition. The worst
output path of run 35 is ``u_partition1/rsp_status[1]`` into the install
sequencer, and the worst input ``u_partition1/rst_n``. Against run 28 the
output share fell from 0.747 ns to 0.588 ns and the input share rose from
0.565 ns to 0.590 ns, so both sides now keep within 0.600 ns, with 10 to
12 ps to spare.

The partition's sign-off on run 34 passed every layout check, the port skew
of its clocks included. The top's layout checks on run 35 passed but for IR
drop (3.32% and 4.28%, unchanged by these runs). Flat timing of the top
with its four partitions on each corner's sign-off extraction passed::

  flat_timing: PASS setup  SS func   WNS 0.067 ns
  flat_timing: PASS hold   SS func   WNS 0.020 ns
  flat_timing: PASS hold   FF func   WNS 0.014 ns
  flat_timing: PASS hold   FF shift  WNS 0.008 ns

The top's hold slack fell from +12.0 ps to +7.7 ps, still met. The bench,
mutant and coverage checks of these runs are given in the README with the
release run.
