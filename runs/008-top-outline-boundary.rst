====================================
008 Top, Outline and Boundary Share
====================================

.. ---------------------------------------------------------------------------
.. 008-top-outline-boundary.rst  top aspect and the partition boundary budget
.. ---------------------------------------------------------------------------

1 Outline
=========

The project's target check (``make check-targets``) read the routed top of
run 24 at 428.3 x 283.8 um, an aspect of 1.51, against the specification's
1.6:1. The partition had grown from the planned 110 um to 117.72 um, and
the top's width follows the partition's width alone. Run 25 lengthens the
spine at both ends by 12.1 um (``margin_x`` 6.048 to 18.144 um, a multiple
of 0.864 um so that the partitions stay on the site and track grids). The
ends of the spine hold the request and result registers, which gain room.
The bump map was generated again for the new die.

::

  floorplan: die 452.520 x 283.770 um, aspect 1.59
  check_targets: PASS mfc_top       outline_aspect       1.595:1, from 1.55 up to 1.65

2 Boundary Share
================

The same check measures how much of the cycle the top takes on each side of
the partition's pins, against the partition's port budgets (0.6 ns each
way, 60% of the cycle). On run 25 the input side passed (0.455 ns) and the
output side failed at 0.772 ns, at ``u_partition2/rsp_rank[2]``. The merge
compared all four partitions' ranks after the answer pins, so run 26
registers the pairwise compare and makes the final pick in the next cycle,
before the output register. The latency and the testbench figures did not
change.

The share stayed over the budget at 0.799 ns. The path report shows why:
the logic after the pin is now three gates, and eight hold buffers (about
280 ps) follow it::

  436.123  650.780 v u_partition3/rsp_rank[1] (mfc_partition)
  ...
   29.046 1419.686 v hold17192/Y (BUFx2_ASAP7_75t_R)
           1419.742 v u_merge.held_rank[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
             95.008   slack (MET)

The partition's timing view spans about 150 ps of insertion delay between
its registers at SS, and the fast view is shorter in proportion, so the
top pads every answer pin for hold at FF. The padding, not logic, fills
the top's share. It is left open: the remedy is a partition clock tree that
brings the answer registers to the view's mean, or a later clock at the
merge register.

3 Results
=========

The runs are compared below (SS, setup after the ECO, hold the worse of SS
and FF, estimated parasitics in the share check).

=========================== ============ ============ ============
Figure                      Run 24       Run 25       Run 26
=========================== ============ ============ ============
Die, um                     428.3 x 283.8 452.5 x 283.8 452.5 x 283.8
Aspect                      1.51         1.59         1.59
Routed setup, ps            +34.1        not kept     +40.3
Routed hold, ps             +4.3         not kept     +11.4
Global-route overflow       14           not kept     46
Router violations           0            0            0
Output share, ns            n/a          0.772        0.799
=========================== ============ ============ ============

Run 25's stage logs were replaced by run 26, which reran every stage from
synthesis, so only its outline and share figures are kept. Run 26 is the
layout of the whole sign-off run of the top.
