=================================
031 Port Windows at the Top's ECO
=================================

.. ---------------------------------------------------------------------------
.. 031-port-windows.rst  input port paths sized for both corners with the terms
.. ---------------------------------------------------------------------------

Release 1.3.2 leaves the top's crosstalk screen short at 18 SS setup ends
and 4 FF hold ends, all of them first registers of input ports (run record
030). This record finds why the ECO leaves them there, adds a round to the
ECO that sizes their paths for both corners together, and builds release
1.3.3 with it.

1 Cause
=======

The ECO repairs setup with the crosstalk terms first and pads hold after
it. Its last padding runs on sign-off's own timing, where an input port
path keeps 130 to 190 ps of setup, so it takes delay cells that cost that
path its setup once the terms are on. On release 1.3.2 the ECO's own log
reads SS setup at -32.8 ps with the terms before its repairs and -35.0 ps
after them, and the repair gives up on the ends that remain (it takes
back its last steps as costing more area than they gain)::

  eco: func before, setup -32.8 ps, hold -91.9 ps
  eco: func after, setup -35.0 ps, hold -20.3 ps

``ins_key[333]``, the top's second worst end, shows the pattern. With the
terms its path takes 486 ps, of which 209 ps on the 129 um strip from the
SLVT ``BUFx3`` port cell to its repeater, and 166 ps from the first of two
delay cells behind the repeater (an ``HB3xp67`` and an ``HB2xp67``) to the
register. Timed on the
release's sign-off extraction in a session that held the layout loaded
(cells swapped in place, wires unchanged), the delay cells and the port
cell move the end as follows.

================================================= ============= ============
Change on ``ins_key[333]``                        SS setup (ps) FF hold (ps)
================================================= ============= ============
as routed                                         -29.7         +28.6
second delay cell a ``BUFx2``                     -6.7          +20.8
both delay cells ``BUFx2``                        +26.5         +1.6
port cell ``BUFx4f``                              +2.0          +27.4
port cell ``BUFx6f``                              +28.0         +29.0
================================================= ============= ============

A delay cell costs about two and a half times as much setup at SS as it
gives hold at FF, and a stronger port cell shortens both edges of the
strip. The last stage into every register also carries 45 to 55 ps of the
terms at SS, whatever its driver and load. On ``credit_return`` the 44.6 ps
stayed the same with the register swapped to ``SDFHx4``, with its driver
swapped to ``AND2x6``, and with the input arriving over 300 ps earlier, so
that share is no
path's own and no sizing moves it.

The flow's routed extraction and sign-off's differ on these paths. On the
release's ends the flow read setup with the terms about 32 ps better than
the screen on every ``ins_key`` end (+2.6 against -29.7 ps on ``[333]``), and
read hold on the lookup inputs up to 7 ps better (-19.5 against -26.1 ps on
``lkp_key[322]``). The round's targets allow for both.

2 Port Window Round
===================

The round runs after the ECO's detailed route, on its routed extraction,
with SS and FF loaded and the terms on (specification, section 8.4,
``flow/top/port_window.tcl``). For each input port end under its targets
it tries every size of the buffers, inverters and delay cells on the end's
worst setup and hold paths, and keeps the narrowest size whose setup and
hold through the cell, and through the driver of its input, reach the
targets, or else the size that comes nearest. A cell keeps its kind and
threshold voltage, so the SLVT share is unchanged. Port cells are FIRM at
their pins and grow only into the free sites beside them. The changed cells
are then legalized and their nets routed again, each net of 50 um or more
on the layers it used, since a rerouted strip in run 110 (run record 026)
left the channel's M5 for M7 over a partition.

3 Trials
========

Runs 132 to 136 rebuild the top from release 1.3.2's route stage (run 127's
``12_route_detail``, equal to run 131's). The stage scripts run on 4
threads. The first three put
the round before the ECO's legalization, on the ECO's estimates of the
nets that its hold repair had just made.

- Run 132 left the resized port cells FIRM. They overlapped their
  neighbours, and the ECO's route ended with 230 violations (115 shorts
  and 115 spacing faults, at port cells). The extraction refused the
  layout (RCX-0577, 110 faults).
- Run 133 legalized the resized cells and routed again every net within
  3 um of one (1,025 nets). It routed clean, but 30 port cells
  stood 10 to 25 um from their pins, and the screen's worst ends moved to
  other ``ins_key`` inputs whose cells had moved (SS setup -36.8 ps at 17
  ends, FF hold -13.9 ps at 4). Sign-off's setup and hold read +68.1 and
  +15.0 ps.
- Run 134 let port cells grow only into free sites, and routed again the
  nets near sized cells as run 133 did (1,958 nets). The ECO read -37.9 ps of setup
  with the terms after its route: timing on the estimates had not held.
- Run 135 moved the round after the ECO's route, on its extraction. With
  3,090 neighbouring nets routed again the ECO read -116.6 ps, and the run
  was stopped.
- Run 136 takes out only the wires of the nets whose pins changed or moved
  (126 by the script's count). The router took out the wires of 185 more
  (GRT-1278), since that count leaves out the cells swapped in place and
  the sizes tried and put back. The ECO reads -16.5 ps of setup and -4.8 ps
  of hold with the terms, and its route is clean.

The screen and sign-off's slack and electrical checks read run 136 as
follows, against release 1.3.2.

=============================================== ============== ==============
Figure                                          Release 1.3.2  Run 136
=============================================== ============== ==============
screen SS setup with the terms                  -35.5, 18 ends -16.9, 5 ends
screen SS hold with the terms, worst mode       +8.3           +1.9
screen FF hold with the terms                   -26.1, 4 ends  -10.6, 3 ends
sign-off setup / hold                           +56.5 / +15.1  +72.6 / +15.1
cells sized by the round                        n/a            134
port cells within 10 um of their pins           1,023 of 1,023 1,023 of 1,023
top nets over the glitch bound, SS / FF         1,872 / 1,903  1,879 / 1,907
=============================================== ============== ==============

The SS hold of the functional mode fell from +15.6 to +1.9 ps, at
``install_key[322]``. The ends that still miss are these (ps, with the
terms), beside their figures in release 1.3.2.

=============================================== ============ ============ ============ ============
End                                             SS setup     FF hold      1.3.2 setup  1.3.2 hold
=============================================== ============ ============ ============ ============
``credit_return``                               -16.9        +10.1        -35.5        +14.9
``install_key[364]``                            -8.5         +28.2        +5.9         +16.2
``install_key[332]``                            -7.8         +22.7        -7.7         +22.4
``request_key[322]``                            -6.3         -10.6        -6.4         -26.1
``install_key[169]``                            -0.5         +20.4        -1.3         +20.3
``install_key[322]``                            +42.0        -1.7         +14.8        +7.0
``request_key[311]``                            +25.3        -0.2         -15.7        -12.6
=============================================== ============ ============ ============ ============

``credit_return`` and ``request_key[322]`` hold too narrow a window for
sizing. The result port's path crosses 196 um of the spine from the east
pin in a chain of four ``BUFx12f`` and an AND gate, within the 650 ps input
budget, and its register is clocked 76 ps ahead of the mean arrival that
the budget counts from. The lookup register stands 176 um from its pin,
and its clock arrives 86 ps before the mean at SS but 48 ps after it at
FF, so the clock takes from its setup at SS and from its hold at FF. Both
need their first registers placed near their pins, which no sizing gives.

Two ends that met in release 1.3.2 miss now, which the round made.
``install_key[364]``'s port cell had room to grow by one size only
(``BUFx4``), and the flow read its setup at +40 ps or more at the round's
end where the screen reads -8.5 ps. ``install_key[322]``'s repeater was
resized, and the flow read its hold 2.5 ps above the screen's, where on
most ``install_key`` ends it reads about 11 ps below. The gap between the
two extractions on these paths is no constant (Maipo-MFC Design Review,
section 4.8, H3 and H4). ``install_key[332]`` and ``[169]`` miss by what
they missed before.

4 Release 1.3.3
===============

Runs 137 (partition) and 138 (top) are release 1.3.3's ``make signoff`` of
commit 511bbe4, on a clean clone with an empty build folder on 8 threads.
Both levels end SIGNOFF PASS, the partition with 29 items and the top with
30, its record within 2% of ``runs/signoff.csv`` (setup 16.1 ps above it,
cell area 0.2% above). Every project check passes but the crosstalk
screen, which reads run 136's figures. ``make signoff`` ended with exit
status 2 after 79 minutes. The top's DEF and GDS equal run 136's, and the
partition's equal release 1.3.2's, so both are equal from two builds, and
``make base-layers-record`` wrote them to ``designs/base_layers.sha256``.
``signoff run --release`` then passed on each level of the same build,
each with its own output folder, the partition with 29 items and the top
with 30, in 40 and 52 minutes side by side::

  SIGNOFF PASS mfc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checksums are::

  226446302cc75dc138c97565815d84d6882f5f1270bec7fc2973096541736d19  partition/6_final.def
  333ccc6a6e25d542195f86e228f6f675ea6feb2497c068f3295dd7706f51b1df  partition/6_final.gds
  ffe8f192f3746fde2930118cca12da2b3674f06f6dd1be650df91fae556162c8  top/final.def
  acc8a0848802164e20fd57079546b9faab9ac1e6d2103229a1febbe2e0472715  top/final.gds

The sign-off figures of the top against release 1.3.2 follow.

=============================================== ============== ==============
Figure                                          1.3.2 (131)    1.3.3 (138)
=============================================== ============== ==============
setup / hold                                    +56.5 / +15.1  +72.6 / +15.1
flat timing, SS setup / SS hold / FF hold       +56 / +36 / +9 +73 / +36 / +9
cell area                                       2,141.5 um2    2,146.3 um2
power with the partitions                       339.9 mW       339.9 mW
drop, VDD / VSS                                 1.83 / 1.95%   1.83 / 1.95%
placed cells, block                             131,099        131,099
hold buffers, top's own / repair buffers        2,101 / 3,542  2,101 / 3,542
SLVT share of the top's cells                   27.0%          27.0%
=============================================== ============== ==============

5 A Trial of the Review's Fixes
===============================

Run 139 rebuilds run 136's top from the same route stage with four fixes
that the reading of the round proposed (Maipo-MFC Design Review, section
4.8): a size may not take a slack that met its target below it (H3), the
cells are taken from paths that start at the group's ports (H5), a port
cell is known by its port and the north repeaters are sized as other
cells (H6), and the layer hold leaves out segments under 1 um (H1). The
round sized 117 cells, and the ECO read -28.9 ps of setup with the terms
after its route. The screen reads SS setup -29.3 ps at 9 ends, SS hold
+8.5 ps and FF hold -10.7 ps at 5 ends, and sign-off's setup +61.4 ps.
Setup and FF hold are worse than run 136's, with ``credit_return`` at -29.3 ps and ``install_key``
ends other than run 136's among the misses. The reroute that follows the
round moves these paths by more than the fixes gain, so H2 comes first.
The fixes were not kept.

6 Not Run
=========

The calibration and the listing of the nets over the glitch bound were not
run on runs 133, 136 and 138, and ``make handoff`` was not run on run
138. The round changes 134 cells on port paths and their nets, so the
listing of release 1.3.2 (run record 030) stands for the rest.
