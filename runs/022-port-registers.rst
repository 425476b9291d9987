====================================
022 Port Registers Beside Port Cells
====================================

.. ---------------------------------------------------------------------------
.. 022-port-registers.rst  first and last port registers held at the pins
.. ---------------------------------------------------------------------------

Release 1.2 holds each port cell of the top within 10 um of its pin, but
global placement still took some first and last registers of the lookup
and result ports far into the spine. The long wire then lies between the
pin and the register, inside the port budget, where the crosstalk screen
of release 1.2 (run record 019) found lookup and result inputs missing
setup. Runs 86 and 87 rebuild the top from its global placement stage with
the port registers held at the pins, and run 88 tries the same for the
install ports in a deeper north strip, rebuilt from the floorplan. Each ran
on 4 threads on the synthesized netlist and partition views of the release
1.2 build (runs 79 and 80). Run 87 was taken through the sign-off command's
slack, clock and electrical checks on a scratch configuration pointed at
its build, and through the crosstalk screen of the top, ``make
port-cells``, ``make check-targets``, ``make spare-reach``, ``make
macro-clocks`` and ``make cell-count``.

1 Lookup and Result Registers
=============================

The global placement stage now finds the register of every ``lkp_`` and
``res_`` port from its port cell, directly or behind a buffer or one gate
that feeds nothing else (the synchronous reset of ``lkp_valid`` and
``res_credit``, the inverter behind each output flop). Run 86 put each
register on the free row place nearest its port cell and held it there
through global placement. The 402 lookup registers then filled the rows
nearest the west pins, up to 14.3 um from their port cells, the ECO's 936
hold delay cells went into the same rows, and detailed routing left 904
violations, every one within 20 um of the west edge. The extraction
refused the layout.

Run 87 holds the registers in an inclusive region along each edge, 12 um
deep over the spine's height, and lets global placement spread them there.
The band holds the 402 west registers and their port cells on 37% of its
rows::

  global_place: 402 west port registers in a band of 12.00 x 44.01 um
  global_place: 33 east port registers in a band of 12.00 x 44.01 um

The distance of each port's registers from its pin (Manhattan, middle of
the pin to middle of the flop) is given in the following table.

=================== ====== ======================== ========================
Ports               Flops  Release 1.2, median/max  Run 87, median/max
=================== ====== ======================== ========================
``lkp_key``         384    8.8 / 174.1 um           9.1 / 19.2 um
``lkp_tag``         16     6.0 / 140.8 um           7.0 / 11.7 um
``lkp_valid``       1      235.3 um                 12.4 um
``lkp_ready``       1      236.9 um                 13.9 um
``res_credit``      1      199.9 um                 14.3 um
``res_*`` outputs   32     19.5 / 89.9 um           13.5 / 18.3 um
``ins_*``           422    133.4 / 189.9 um         137.4 / 192.7 um
=================== ====== ======================== ========================

On release 1.2, ``lkp_key[182]`` drove 174 um of wire through two
inverters, and crosstalk took its setup slack at SS from +153.0 to -99.5 ps.
In run 87 its register stands beside the port cell behind two hold delay
cells, and the slack goes from +225.5 to +148.6 ps. The last stage of each
path reads as follows with the terms off and on::

  1.2 off      1   10.5  144.8   93.0 1225.8 ^ rebuffer6781/Y (INVx1_ASAP7_75t_L)
  1.2 on       1   10.5  144.8  194.6 1434.1 ^ rebuffer6781/Y (INVx1_ASAP7_75t_L)
  82 off       1    0.7   22.5   60.9 1231.8 v hold6839/Y (HB2xp67_ASAP7_75t_R)
  82 on        1    0.7   22.5   64.3 1261.5 v hold6839/Y (HB2xp67_ASAP7_75t_R)

2 Hold Padding
==============

The short input paths need more hold delay. At FF the input budget's
minimum of 0 counts from the early mean clock arrival (279.3 ps on
``lkp_key[5]``), while the register captures at its late arrival
(321.9 ps), and the port cell gives 18 ps. Most lookup inputs now take two
delay cells where release 1.2 took one, 830 on ``request_key`` against 376.
On ``res_credit``, whose 320 ps inside the block are the tightest of the
ports, the two cells cost 137 ps at SS. The path is now the top's worst,
at +18.2 ps in sign-off and +20.1 ps on the flow's extraction::

       1    1.0   15.0   33.1 1305.6 v _11075_/Y (AND2x2_ASAP7_75t_R)
       1    0.5   25.9   76.6 1382.3 v hold7003/Y (HB3xp67_ASAP7_75t_R)
       1    0.8   25.0   60.2 1442.6 v hold7004/Y (HB2xp67_ASAP7_75t_R)
                              20.1   slack (MET)

The main figures of release 1.2 and run 87 are compared in the following
table. Slacks are the sign-off command's but for the flow's own row, and
counts are those of ``make cell-count`` for the top's own cells.

=================================== ================ ================
Figure                              1.2 (run 80)     Run 87
=================================== ================ ================
farthest port register from its     236.9 um         19.2 um
pin, ``lkp_`` and ``res_``
farthest port cell from its pin     4.79 um          4.79 um
flow setup / hold after the ECO     +63.4 / +7.2 ps  +18.5 / +6.6 ps
sign-off setup / hold               +59.6 / +6.6 ps  +18.2 / +4.9 ps
register latency at SS              513.6 ps         547.9 ps
top's share in / out                0.589 / 0.487 ns 0.562 / 0.472 ns
hold buffers                        681              1,025
repair buffers                      2,852            3,098
placed cells                        12,720           13,302
cell area                           1,897 um2        1,943 um2
spares, farthest logic cell         326, 34.0 um     304, 32.4 um
first global route overflow         17               13
detailed route DRC                  0                0
=================================== ================ ================

The targets of the release hold: at most 2,370 hold and 4,270 repair
buffers, shares under 0.600 ns, port cells within 10 um and spares within
1.5 to 3% and 40 um. Sign-off's clock check passes with the port registers
at a port skew of 19.5 ps and a register skew of 27.9 ps, and its
electrical check passes. The register file leads stay within their
windows (17.6 to 19.1 ps at FF, 41.5 to 43.0 ps at SS).

3 Crosstalk on the Port Paths
=============================

The screen ran on run 87's sign-off extraction. The ends that miss with
the crosstalk terms on are counted by port group in the following table,
with the worst slack of each group in ps.

===================== =============== =============== =============== ===============
Ends                  SS setup, 1.2   SS setup, 82    FF hold, 1.2    FF hold, 82
===================== =============== =============== =============== ===============
lookup inputs         4, -99.5        0               401, -50.4      400, -24.4
lookup outputs        1, -41.0        1, -25.6        0               0
result inputs         1, -56.7        1, -47.9        1, -22.6        1, -0.3
result outputs        1, -5.9         3, -107.3       0               0
install inputs        0               8, -111.5       403, -44.4      396, -41.9
install outputs       1, -4.1         0               0               0
other ends            795             592             467             93
all                   803, -257.5     605, -190.2     1,272, -50.4    890, -41.9
===================== =============== =============== =============== ===============

The lookup inputs no longer miss setup, and at SS their 88 hold misses of
release 1.2 are gone. Hold at FF still misses on 400 of them, now on the
delay cells' weak outputs. The last net of ``res_credit``, 0.8 fF from the
HB2 cell to the register, takes 50 ps with the terms on::

  off            24.4    0.1 1452.8 v u_result_port.credit_return$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
  on             24.4   50.1 1518.9 v u_result_port.credit_return$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)

Three result outputs now miss setup, ``res_tag[5]`` by 107.3 ps, because
the scan chain leaves their registers for the hit-bit flops 66 um west, so
each flop's QN drives 10.8 fF with a 142 ps edge. ``ins_op[1]`` reaches the
``lkp_ready`` register through the lookup block of the install sequencer,
and with that register at the west pin the path crosses half the spine
inside the install budget (+111.5 ps without the terms, -102.0 ps with
them). The other install misses are the handshakes, which this change does
not move. The ends outside the ports change with placement, and the change
of 795 to 592 setup misses is not taken as an effect of the bands.

4 Install Registers
===================

The install registers are not moved. The port ends that miss most are the
install inputs, with 402 hold misses at SS and 396 at FF, on the 130 um of
M7 between each strip cell and its repeater. On ``ins_key[107]`` in run 87
the data arrives 59 ps earlier at FF with the terms on::

  off     1   31.4   48.8   12.3  296.7 v input70/Y (BUFx3_ASAP7_75t_L)
  off     1    7.7   23.1  108.4  405.1 v input70_repeater/Y (BUFx4_ASAP7_75t_R)
  on      1   31.4   48.8    1.9  286.3 v input70/Y (BUFx3_ASAP7_75t_L)
  on      1    7.7   23.1   69.0  355.3 v input70_repeater/Y (BUFx4_ASAP7_75t_R)

The 422 install registers (404 inputs and 18 outputs) take 570 um of row,
and the three strip rows offer 455 um, of which port cells, spares and taps
use 183 um. Run 88 deepened the strip to 12 rows by raising the north die
edge by 2.43 um (451.656 x 286.200 um, 129,264 um2, where 13 rows is the
most under the 129,500 um2 limit), made it inclusive, held 423 install
registers in it and gave their inputs no repeater. The strip filled to 80%
in the 10 um bins at its centre, where up to 78 pins stand in each 10 um
from 190 to 240 um, and the registers spread out to 300 um. Global routing
ended with an overflow of 4,947, worst at (231.4, 279.3) to (233.7,
281.6) um at the top of the channel below the strip, and the stage
stopped. A first try
of run 88 stopped in global placement while the inclusive strip held only
fixed cells (Build Tools, section 4.7).

The install registers need both a deeper strip and a wider span of north
pins, which changes the outline and the pins of the hand-off views and is
left to a review of the floorplan.

5 Not Run
=========

The whole sign-off command, flat timing, scan shift, the four-state
simulation, equivalence, the hand-off checks and the IR drop were not run
on run 87, and the partition was not rebuilt. Runs 86 and 88 were not timed
by sign-off, and the crosstalk screen of the partition was not run again.
The register file paths rest on the typical-only views as before.

The bands were not kept. With the key broadcast at double spacing (run
record 023) the spine no longer routed with them: runs 95 and 96 left
shorts in the ECO's route and run 98 left 14 violations in the detailed
route, while the same flow without the bands routed clean.
