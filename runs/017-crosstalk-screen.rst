===========================================
017 Crosstalk Screen of Release 1.1
===========================================

.. ---------------------------------------------------------------------------
.. 017-crosstalk-screen.rst  crosstalk screen and first fixes
.. ---------------------------------------------------------------------------

Sign-off timing has no crosstalk term, and release 1.1 turned the router's
crosstalk cures off at the top, so neither crosstalk delay nor glitch had
been judged on either level. ``make crosstalk`` now screens both routed
levels on their sign-off extraction by the rules of the specification,
section 8.4. It was run on the routed databases of runs 42 and 49 (release
1.1) and on runs 61 to 70, which rebuild the partition from its clock tree
stage and the top from its clock stage with the fixes below, each on 4
threads. Rebuilt in the same way without a rule, both levels reproduced
runs 42 and 49 exactly, and the times of those rebuilds stand for runs 42
and 49 below. The sign-off command was run on each of runs 61 to 70 with
``--only slack`` alone, on scratch configurations pointed at their builds,
for the extraction that the screen reads. Run 64 was neither timed nor
screened, and run 67 stopped in detailed routing.

1 Screen
========

The router times each level twice, with its crosstalk terms off and on,
under a sign-off aim whose other factors are neutral (Build Tools, section
3.4). With the terms off it read the tables' slack to 0.01 ps on every
layout, and sign-off's to 0.1 ps on release 1.1 but for two items. The
top's port paths at SS move by 4.2 ps, because the two timers pick
different reference registers for the port budgets (up to 2.4 ps on the
later partitions), and the partition's FF setup reads another path (+187.0
against +200.4 ps). The glitch estimate uses the couplings of the SPEF
file, and its sum agrees with the router's over the same file::

  crosstalk: PASS mfc_partition coupling_sum SS: 31299.4 fF read here, 31299.4 fF by the router over 28553 nets
  crosstalk: PASS mfc_partition isolation SS func setup: terms off 39.49 ps against 39.49 ps without the aim

The coupling was measured before the bound was chosen. On release 1.1,
12,695 of the partition's 28,553 nets have a coupling share under 0.1 and
1,561 over 0.5 (median 0.12), and the top's key broadcast has a median of
0.45. Once each driver's restoring is counted, 349 partition nets and
1,074 top nets exceed 0.40 of their capacitance. ``make noise-margin``
gives the DC margins of the kit's small gates at both corners::

  noise_margin: SS lvt nor  low 243 mV (39%)  high 293 mV (47%)
  noise_margin: FF lvt nor  low 283 mV (37%)  high 377 mV (49%)
  noise_margin: SS rvt inv  low 286 mV (45%)  high 275 mV (44%)

The bound of 0.35 (221 mV at SS, 270 mV at FF) is the largest in steps of
0.05 under both LVT NOR2 margins. ``make crosstalk-bad`` scales the
couplings of one clock leaf of the partition by 30 and breaks one line of
the same file, and the screen fails on both::

  crosstalk: FAIL mfc_partition bound SS clock: 1 nets over 0.35 of their capacitance
  crosstalk: FAIL .../broken.spef:376267: capacitance line not understood

The figures of this record use that bound. An independent reading of the
screen (Maipo-MFC Design Review, section 4.4, C7) then found lower margins
in the kit's SLVT and NAND3 cells, and the bound became 0.30 for release
1.2 (run record 019).

2 Release 1.1
=============

Both levels fail the screen. The estimated crosstalk takes 168 ps of setup
from the partition and 294 ps from the top at SS, and 47 and 74 ps of hold
at FF. The worst slacks in ps follow, beside sign-off's.

============================ ========= ========= ========= ========= ========= =========
Check (func, shift alike)    Partition Partition Partition Top       Top       Top
                             sign-off  terms off terms on  sign-off  terms off terms on
============================ ========= ========= ========= ========= ========= =========
SS setup                     +39.5     +39.5     -128.1    +66.4     +62.2     -231.3
SS hold                      +14.5     +14.4     -44.3     +16.6     +12.7     -98.5
FF hold                      +5.8      +5.8      -40.8     +5.7      +5.7      -68.5
endpoints missing, SS setup            0         195                 0         810
endpoints missing, FF hold             0         743                 0         974
============================ ========= ========= ========= ========= ========= =========

The paths that change most run from the key registers into the hash
networks of the partition and from the request register across the spine
into the broadcast registers of the top, on nets driven by x1 flops and
inverters::

  SS  func  setup  g_subtable[2].u_subtable.l3_index1[5]$_DFF_P_/D  g_key[0].key_word[17]$_DFF_P_/QN  -82.0   150.3  -232.2
  SS  func  setup  u_broadcast.cmd_key[505]$_DFF_P_/D  u_lookup_port.request_key[121]$_DFF_P_/QN  -202.5  323.6  -526.1

On the first path the key register's output, an SDFHx1 driving 10.2 fF,
rises in 218.4 ps with the terms on against 117.7 ps without::

     5   10.2  136.2  218.4  545.9 ^ g_key[0].key_word[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     5   10.2  136.2  117.7  445.2 ^ g_key[0].key_word[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

Every hold miss of the partition at SS lies on a path from a port or a
scan input. At FF, 683 of the 743 misses end at the SRAMs' write data and
address pins. The nets over the bound are counted by class in the
following table, at SS and FF.

=============== =========== ===========
Class           Partition   Top
=============== =========== ===========
key broadcast   131 / 76    647 / 465
answer return   12 / 6      33 / 28
install         101 / 68    274 / 255
configuration   39 / 28     201 / 154
clock           0 / 0       0 / 0
reset           0 / 0       2 / 2
scan enable     0 / 0       3 / 2
other           501 / 293   686 / 492
all             784 / 471   1,846 / 1,398
=============== =========== ===========

Most of them are driven by x1 and x2 cells (672 of 784 on the partition,
1,174 of 1,846 on the top, where INVx1 and INVx2 drive 760). Such a driver
restores little during a 20 ps edge, so the restored share stays close to
the coupling share. Another 218 of the top's are input ports, held by the
BUFx4 that the constraints drive them with, most of them ``ins_key`` bits
on their M7 wires from the north edge. No clock net comes near the bound
(0.17 at most), because the tree's buffers are x4 to x12 and each clock
gate drives one short net.

3 Clock Rule
============

The tree builder gives its rule ``CTS_NDR_0`` (double spacing at the
layers' width) to the upper half of the ungated tree alone. On the
partition that is 19 of 622 clock nets, and the 117 gated subtrees get
none. On the top it is 53 of 208, every clock net above the registers.
The screen's clock rule therefore fails the partition of release 1.1 on
215 nets and passes its top.
Runs 61 and 62 give the rule ``double_spacing`` of the same shape to the
partition's other trunk nets (215) or to every clock net (603), and run 66
to every clock net of the top (155). Giving it to the top's trunk adds no
net, so that run is run 49. The figures follow.

=================================== ======== ======== ======== ======== ========
Figure                              Run 42   Run 61   Run 62   Run 49   Run 66
                                    part.    trunk    all      top      all
=================================== ======== ======== ======== ======== ========
clock nets with a spacing rule      19       234      622      53       208
first global route overflow (edges) 39       119      1,234    2        3
edges over capacity after repair    12       42       148      5        4
detailed route DRC                  0        0        0        0        0
detailed route wall time (s)        6.5      7.3      7.5      13.8     17.1
sign-off setup / hold (ps)          +39.5 /  +26.9 /  +42.0 /  +66.4 /  +58.9 /
                                    +5.8     +4.8     +6.4     +5.7     +5.3
screen SS setup, terms on (ps)      -128.1   -127.2   -105.8   -231.3   -273.2
=================================== ======== ======== ======== ======== ========

Both rules route clean and keep sign-off slack positive, with setup 12.6
ps lower on the partition's trunk run and 2.5 ps higher with every clock
net. Every clock net costs the partition's first global route ten times
the overflow of the trunk alone, so the specification asks for the trunk
at both levels and the route stages give it (section 5).

4 Fixes
=======

Spacing. Runs 63 and 67 double the spacing of every net that a first
version of the screen put over the bound on release 1.1, before it gave
the input ports their driving cell, 780 on the partition and 1,623 on the
top (7 of the top's list had no net at the clock stage). On the partition
the nets over the bound fell from 795 to 462 at SS, but the first global
route overflowed on 6,389 edges, detailed routing took 222 s in place of 7
s, and setup with the terms on fell to -217.6 ps. The top's detailed route
stopped after 162 s with 52 violations left, and the extraction refused the
layout for its shorts (Build Tools, section 4.4).

Repairs that see crosstalk. Runs 64 and 68 set the screen's aim in the
route stages, so that the global route and ECO repairs time with the
crosstalk terms on. The aim also turns on the router's layout parts, which
grew the port delays by up to 27% and left 2,980 hold buffers on the
partition and 4,168 on the top. Runs 65 and 69 hold those parts and the
noise cures off (Build Tools, section 3.3). The partition of run 65 then
meets setup and hold with the terms on, and the top of run 69 misses on
input port paths alone (``lkp_key`` and ``ins_key`` into their
registers, and ``res_credit``), where crosstalk takes 136 to 161 ps from
paths that keep 110 to 150 ps without it. Run 70 adds double spacing on the
113 nets of those paths that exist at the clock stage. Its ECO then padded
hold on fewer ends, and sign-off hold failed at -23.7 ps. The figures
follow.

=================================== ======== ======== ======== ======== ======== ========
Figure                              Run 61   Run 63   Run 65   Run 49   Run 69   Run 70
                                    part.    spacing  repair   top      repair   repair,
                                    trunk                                        spacing
=================================== ======== ======== ======== ======== ======== ========
screen SS setup, terms on (ps)      -127.2   -217.6   +8.0     -231.3   -32.8    -21.0
screen SS hold, terms on (ps)       -41.6    -49.3    +15.8    -98.5    -27.0    -109.5
screen FF hold, terms on (ps)       -41.9    -47.9    +5.5     -68.5    -15.3    -64.2
endpoints missing, SS setup         135      203      0        810      50       19
endpoints missing, FF hold          731      709      0        974      7        436
nets over the bound, SS             795      462      1,003    1,846    1,402    1,326
sign-off setup / hold (ps)          +26.9 /  +28.2 /  +25.5 /  +66.4 /  +85.2 /  +92.3 /
                                    +4.8     +3.9     +12.1    +5.7     +13.3    -23.7
hold buffers                        528      667      2,316    1,019    3,194    2,237
cells                               26,882   27,331   29,011   12,597   14,815   13,866
first global route overflow         119      6,389    686      2        16       39
detailed route wall time (s)        7.3      222.2    6.6      13.8     12.4     10.1
flow from the clock stage (s)       78       301      77       78       77       65
=================================== ======== ======== ======== ======== ======== ========

The repairs that see crosstalk pad 1,788 more hold cells in the partition
and 2,175 more in the top, so the block would grow by about 9,300 hold
cells (10,700 cells in all). The nets over the bound rise with them,
because each delay cell drives a short net from a weak output.

5 Patch List
============

The flow changes of runs 61 to 70 are listed below. All of them are kept
in the flow, with the clock rule on and the repairs that see crosstalk off
until the top closes under them. With these defaults the flow rebuilt the
partition of run 61 and the top of run 49 exactly.

- ``flow/crosstalk_rules.tcl`` (new) gives the rule ``double_spacing``
  (twice each layer's spacing at its width) to the clock nets (``none``,
  ``trunk`` or ``all``) and to the nets of a list file, and makes the rule
  when the first net takes it.
- ``flow/partition/global_route.tcl`` and ``flow/top/route_global.tcl``
  source it after loading, before the first global route.
- ``flow/partition/settings.tcl`` and ``flow/top/load.tcl`` set
  ``crosstalk_clocks`` to ``trunk``, ``crosstalk_nets`` to none,
  ``crosstalk_repair`` to 0 and the stages that it names, and give each
  stage's loaded database to the layout tool settings as ``layout_stage``.
- ``flow/top/clock_report.tcl`` walks from the ports through hold delay
  cells as well as buffers, because with every input port padded it found
  no port register and stopped runs 68 and 69. On the top of run 49 it now
  counts 803 port registers of ``clk`` in place of 125, and their mean late
  arrival at SS reads 604.8 ps in place of 609.8 ps.
- The layout tool settings gain the repairs that see crosstalk (Build
  Tools, section 3.3).
- ``CROSSTALK_CLOCKS``, ``CROSSTALK_NETS`` and ``CROSSTALK_REPAIR`` set
  the same from make's environment, as runs 61 to 70 did.

6 Not Done
==========

The screen fails both levels of release 1.1, and no prototype passes it.
Run 65 meets the timing rules on the partition, but 1,003 of its nets stay
over the bound, and the top of run 69 still misses setup and hold on its
input ports. Spacing every net over the bound does not route on the top,
and the key broadcast, which carries 647 of the top's nets over the bound,
would need shields or a split of the broadcast registers by pair of
partitions, which changes the architecture and was not tried. Spacing on
chosen layers alone and shields were not tried either.

The screen does not see coupling between the top's wires and the
partitions' own, since each level is extracted with the other as a
blackbox or without it, and it judges every net against the bound whether
or not its loads can hold a glitch. The crosstalk delay is the router's
own estimate from its routed wires, and was not compared with any other
timer. The sign-off command's other checks, the project's other checks and
equivalence were not run on runs 61 to 70, and their SRAM paths rest on
the typical-only views as before.
