==========================================
009 Top, Power Grid, Bumps and Flat Timing
==========================================

.. ---------------------------------------------------------------------------
.. 009-top-grid-flat-timing.rst  the top's grid and bump model, flat timing
.. ---------------------------------------------------------------------------

Run 27 is the top rebuilt from its power grid on (``make route-top``, 8
threads) at commit bc2cbbc, on the partition of run 22 rebuilt unchanged.
The whole sign-off run of both levels and the project's own checks were run
on it. The figures below come from those runs.

1 Flat Timing
=============

Flat timing of the top with the four partitions' netlists and each
corner's sign-off extraction (``make flat-timing``) failed on run 26 while
the top's sign-off, which times the partitions by their Liberty views,
passed. Every miss in the path reports was at a port of the top: setup at
the ``res_tag`` and ``res_index`` outputs (-64 ps) and hold at the
``install_key`` and ``request_key`` input registers (-74 ps). The input
path of the worst hold miss started at the external delay's reference
register, a partition's register::

  431.7 ^ u_partition3/g_subtable[3].u_subtable.buffer_pair[99]$_DFF_P_/CLK
    0.0  431.7 v input external delay
  549.5 v u_install_seq.install_key[242]$_DFF_P_/D

The top's SDC counts its port budgets from the mean clock arrival at the
registers (specification, Ports). With the partitions as hardened blocks,
the sign-off command takes that mean over the top's own registers. Timed
flat, the partitions' registers joined it and pulled the reference about
60 ps early, which moved every port budget. The check now reads the SDC
from a copy that leaves the partitions' registers out of the mean, so that
both measure the same budgets. The result on run 27:

========= ======= ============= ============= ====================================
Corner    Mode    Setup WNS     Hold WNS      Worst endpoint
========= ======= ============= ============= ====================================
SS        func    +61.6 ps      +27.2 ps      setup ``u_result_port.credit_return``
SS        shift   +761 ps       +27.2 ps      hold ``u_install_seq.install_key[114]``
FF        func    +182 ps       +14.1 ps      hold ``u_lookup_port.request_key[144]`` (SI)
FF        shift   +889 ps       +14.1 ps
========= ======= ============= ============= ====================================

Every driver with a load has parasitics in all four runs. The check fails,
as it must, on the bad input case (``make flat-timing-bad``).

2 Power Grid and Bump Model
===========================

Run 26 fed the top from a 40 um checkerboard of bumps, one bump of each
rail in 3,200 um2, where the specification (Top grid and bump pitch) gives
each rail a square lattice of 50 um, one bump in 2,500 um2, and had M8 and
M9 straps every 10 um for each rail where it derives them every 8 um. Run
27 follows the specification: VDD pads at (25 + 50 i, 25 + 50 j) um and VSS
pads at (50 + 50 i, 50 + 50 j) um, 54 and 45 pads of 16 um on the
452.5 x 283.8 um die, each feeding the two M9 straps of its rail under it at
points 4 um apart, and 1.6 um straps of each rail every 8 um on M8 and M9.

The sign-off solver loads each partition's current on the middle node of
each of its M6 pin straps, on the partition's centre line. In run 26 the
worst node was 119.232 um, the centre of ``u_partition1``, and the current
file showed the 5.6 mA of one strap travelling along up to 5.4 um of
0.288 um M6 to the nearest M7 stripe of its rail. Run 27 therefore also
crosses the partitions' pins with M7 every 5.4 um for each rail (was
10.8 um). The worst node in run 27 still carries 3.9 mA along 1.8 um of M6::

  M6 331.480 58.887  M6 333.288 58.887  3.861e-03 A   (ir/VSS.current.csv)

The top still routes clean with this grid (0 router violations, global
route overflow 10 tracks against 46), and DRC and LVS of the sign-off run
pass on it.

============================================== ============ ============
IR drop of the top, against 2.5%               Run 26       Run 27
============================================== ============ ============
Sign-off, VDD                                  6.13%        3.32%
Sign-off, VSS                                  5.77%        4.28%
Sign-off, worst point outside partitions       not read     1.33%, 1.41%
Grid estimate, VDD (``make grid-drop-top``)    1.23%        0.64%
Grid estimate, VSS                             1.89%        1.34%
============================================== ============ ============

The grid estimate loads the same powers (78.37 mW a partition from its own
sign-off run, 2.5 mW a register file, and the top's remaining 20 mW spread
over its cells) and spreads each partition's power over its pins
(``make grid-drop-top PARTITION_MW=78.37 TOP_LOGIC_MW=20 GRID_STAGE=15_fill``;
run 26 was estimated with 9 mW of top logic). The sign-off figures stay
open as tool rows in ``tb/pending``: the solver's point load, not the grid,
sets them, and the worst point outside the partitions is under the top's
share.

3 Boundary Share
================

The check of the top's share of the partition's pins (``make
check-targets``) now times a layout with a built clock tree with
propagated clocks and counts from the mean clock arrival at the top's
registers (586.8 ps at SS), as the budgets are defined; before the tree it
keeps ideal clocks. The output share is 0.843 ns at
``u_partition3/rsp_rank[1]`` against the 0.600 ns budget (0.829 ns with
ideal clocks); the input share is 0.496 ns. The answer pins' paths to the
merge registers hold two or three hold buffers after up to five load
buffers on the wire from the partition to the spine::

  570.2 v u_partition1/rsp_rank[1] (mfc_partition)
   60.3  630.5 v load_slew8616/Y (BUFx5_ASAP7_75t_R)
  ...
   25.1  876.6 v hold15058/Y (BUFx2_ASAP7_75t_R)
  876.7 v u_merge.held_rank[1]$_DFF_P_/D   hold slack 253.6 ps at SS

The padding is needed at FF and costs its time at SS. It stays open (see
the README): the paths out of the merge registers have about 190 ps of
setup slack at SS, so a later clock at the merge registers is the remedy
to try next, with the merge moved nearer the answer pins.

4 Results
=========

=========================== ============ ============
Figure                      Run 26       Run 27
=========================== ============ ============
Sign-off setup, ps          +51.6        +60.1
Sign-off hold, ps           +11.1        +14.1
Cell area, um2              2,677        2,539
Wire length, um             408,488      408,180
Power, mW                   338.6        338.2
Router violations           0            0
Flat timing                 fails        passes
Output share, ns            0.799        0.843 (propagated clocks)
=========================== ============ ============

5 Sign-off Excerpts
===================

The whole sign-off run of each level on this layout ended as follows
(``signoff run signoff/mfc_partition.toml``; ``signoff run
signoff/mfc_top.toml --record``, which renewed the top's rows of
``runs/signoff.csv``)::

  OPEN  mutants      1 of 2 items passed, 394 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
          equivalent, 1 set aside)
  SIGNOFF OPEN mfc_partition (not signed off): 27 passed; open: mutants;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults

  OPEN  ir           0 of 2 items passed, 432 s
          fail drop/VDD: 3.3225 % (at most 2.5), 20.9 mV at u_partition3
          (333.288, 61.203)
          fail drop/VSS: 4.2802 % (at most 2.5), 27 mV at u_partition3
          (333.288, 61.587)
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN mfc_top (not signed off): 27 passed; open: ir, levels;
  not applicable: frozen, antenna, rebuilt, faults, record

Lines are wrapped here; the reports are under ``build/signoff/``.
