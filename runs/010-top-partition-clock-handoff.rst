================================================
010 Top, Partition Clock Pins and Hand-off Views
================================================

.. ---------------------------------------------------------------------------
.. 010-top-partition-clock-handoff.rst  partition clock pin delay, hand-off
.. ---------------------------------------------------------------------------

Run 28 is the top rebuilt from its clock tree on (``make route-top``, 8
threads), on the grid of run 27 and the partition of run 22. The whole
sign-off run of the top (``signoff run signoff/mfc_top.toml --record``) and
the project's own checks were run on it; the figures below come from those
runs.

1 Partition Clock Pins
======================

Run 27 left the top's share of the partition's answer paths at 0.843 ns
against the 0.600 ns budget (run record 009). The path through
``u_partition3/rsp_rank[1]`` to ``u_merge.held_rank[7]`` held 412 ps of hold
buffers at SS, out of 800 ps after the pin. Its clocks show why::

  223.7 ^ u_partition3/clk (mfc_partition)
  658.9 v u_partition3/rsp_rank[1] (mfc_partition)
  ...
  548.1 ^ u_merge.held_rank[7]$_DFF_P_/CLK   (1548.1 at the next edge)

The tree builder reaches each partition clock pin earlier by the largest
insertion delay of the partition's view (``max_clock_tree_path``, 375 to
390 ps at SS), but the view's smallest is 229 to 241 ps, and the answer
registers sit near it. They fired about 110 ps before the top's merge
registers, and hold repair at FF padded the answer paths for it.

Run 28 puts two BUFx4 at each partition's clock pin after the tree is built
and before repair (``flow/top/clock.tcl``), which delays the pin by 71 ps at
SS::

  215.9 ^ u_partition3_clock_delay6270/A (BUFx4_ASAP7_75t_R)
  247.5 ^ u_partition3_clock_delay6271/A (BUFx4_ASAP7_75t_R)
  287.3 ^ u_partition3_clock_delay6271/Y (BUFx4_ASAP7_75t_R)

The output share falls from 0.843 ns to 0.747 ns, still over the budget,
and the input share rises from 0.496 ns to 0.565 ns, at ``u_partition1/rst_n``.
More delay would break the input budget before it met the output one. The
lasting remedy is in the partition: a tree that brings its port registers
to one insertion delay, so that the view's spread no longer falls on the
boundary. It needs a new partition layout and stays open.

2 Hand-off Views
================

``make handoff`` builds the views of both levels into ``build/handoff``:
GDS, LEF abstract, Liberty and extracted SPEF at SS, TT and FF, the final
netlist and the SDC of each mode. The top's views come from
``flow/top/views.tcl``, one session for each corner, from the functional
SDC without ``set_driving_cell``, as the partition's do. The clock to
``res_valid`` arc, for one, starts at 672.9 ps in the SS view and at
367.5 ps in the FF view.

3 Results
=========

=========================== ============ ============
Figure                      Run 27       Run 28
=========================== ============ ============
Sign-off setup, ps          +60.1        +57.4
Sign-off hold, ps           +14.1        +12.0
Cell area, um2              2,539        2,480
Wire length, um             408,177      405,250
Power, mW                   338.2        338.1
Global-route overflow       10           8
Router violations           0            0
IR drop, VDD and VSS        3.32%, 4.28% 3.32%, 4.28%
Flat timing, func at SS     +61.6, +27.2 +57.3, +34.0
Flat timing, hold at FF     +14.1        +12.0
Output share, ns            0.843        0.747
Input share, ns             0.496        0.565
=========================== ============ ============

Sign-off of the top ended as follows (lines wrapped)::

  OPEN  ir           0 of 2 items passed, 522 s
          fail drop/VDD: 3.3225 % (at most 2.5), 20.9 mV at u_partition3
          (333.288, 61.203)
          fail drop/VSS: 4.2802 % (at most 2.5), 27 mV at u_partition3
          (333.288, 61.587)
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN mfc_top (not signed off): 27 passed; open: ir, levels;
  not applicable: frozen, antenna, rebuilt, faults, record

Scan shift through every chain and the four-state simulation pass on this
layout.
