==================================================
018 Port Cells at Their Pins and Macro Clock Leads
==================================================

.. ---------------------------------------------------------------------------
.. 018-port-cells-clock-leads.rst  port cells and clock leads of release 1.2
.. ---------------------------------------------------------------------------

Release 1.1 let placement move the top's port buffers towards their loads,
up to 122 um from the pin on the install key, so 152 input pins of the
top's hand-off Liberty loaded more than 20 fF, and 37 inputs met a hold
delay cell before their buffer. The partition's SRAM clocks were aimed at
a lead of 50 ps at SS, while SRAM input hold binds at FF, where the leads
were 5.5 to 45.5 ps, and the top's register files were clocked 5 to 16 ps
after the registers around them (Maipo-MFC Design Review, section 4.3, B2
and B6). Runs 71 to 73 rebuild the top from its floorplan and runs 74 to
77 the partition from its placed database, each on 4 threads from the
release 1.1 databases, and each is judged on the flow's own routed
extraction. Runs 73 and 78 were then taken through parts of the sign-off
command. The RTL, testbench and constraints are those of release 1.0.

1 Top Port Cells
================

The west and east pins lie beside rows of the spine, but the 509 north
pins (install, completion, APB, clocks and resets) lie 120 um above the
spine, over the north partitions. The top's core keeps 1.08 um between the
north partitions and its own edge, so a strip of three rows is made there,
one row's height above the partitions, with taps every 20 um and an M6
supply pair that the M5 straps and the M7 stripes join to the grid. Each
port buffer is then put on the free row place nearest its pin and held
there (FIRM) before global placement, and the net between pin and buffer
is dont-touch.

Run 71 held the strip open to placement. Placement pulled the install
sequencer's key registers into the strip beside their pins, and the ECO's
hold padding went there too. After the ECO, setup read -170.3 ps on
``ins_key[98]``, whose strip buffer drove 286 um of wire (70.6 fF, 583 ps
of slew) into a hold cell::

       1   70.6  583.1  173.6 1122.3 ^ input443/Y (BUFx2_ASAP7_75t_R)
       1    0.8   61.2  461.8 1584.1 ^ hold9116/Y (HB4xp67_ASAP7_75t_R)

Run 72 makes the strip an exclusive region of its port cells and taps, and
gives each north input a repeater that placement puts among its loads in
the spine, with the strip wire dont-touch, so hold padding goes behind the
repeater. The ECO padded 541 cells in place of 949 and ended at +93.3 ps
setup and +6.4 ps hold. Sign-off's electrical check then failed on two
repeater inputs (354 and 341 ps of slew against 320 ps), whose 0.27 um
BUFx2 strip cells drove 144 and 138 um of wire. Run 73 widens the north
port cells to BUFx3 in LVT (0.324 um, 84% of the strip where the pins are
densest), and the clock tree roots move to the strip beside their pins
after the tree is built. The results follow.

=================================== ========= ========= ========= =========
Figure                              Run 49    Run 71    Run 72    Run 73
                                    (1.1)     open      region,   BUFx3
                                              strip     repeaters LVT
=================================== ========= ========= ========= =========
farthest port cell from its pin     122 um    4.8 um    4.8 um    4.8 um
ECO hold buffers                    806       949       541       905
flow setup / hold after ECO (ps)    +69.7 /   -170.3 /  +93.3 /   +69.1 /
                                    +6.8      -14.6     +6.4      +8.8
first global route overflow         2         29        78        22
sign-off setup / hold (ps)          +66.4 /   n/a       +89.5 /   +67.5 /
                                    +5.7                +2.1      +8.0
sign-off electrical                 pass      n/a       fail (2)  pass
=================================== ========= ========= ========= =========

On run 73 sign-off's placement, electrical, slack, clocks, grid, routing,
DRC, LVS and IR drop checks pass. Its power and IR figures leave out the
partitions, whose sign-off run that configuration did not have, so they
are not compared. Every input and output of the top then stands within
4.79 um of its pin (``make port-cells``), and no input meets a delay cell
first. The two unused address bits ``apb_paddr[1:0]`` have no cell.

2 Partition SRAM Clocks
=======================

The partition's SRAM buffers stand beside the SRAM clock pins, 30 to 90 um
from the nearest tree buffer. Run 74 let each buffer choose any tree level,
the clock port included, and any size from BUFx2 to BUFx12f, by its lead at
FF against a register mean taken once before the moves. Eleven SRAM feeds
went to the port or the root net, whose long wires slowed the whole tree.
The registers' mean arrival on the routed partition rose from 298.8 to
376.1 ps at SS, and the leads spread over 62 to 209 ps at SS. Run 75 stood
each buffer beside the driver of its feed, so that the long wire loads the
SRAM buffer alone, but the 80 um wire then sat behind the buffer, whose
delay does not scale down at FF like the registers' cells do, and the far
bucket SRAMs came out up to 20 ps behind the registers at FF on placed
wires.

Run 76 keeps the buffer at the SRAM pin, leaves the port to the root
buffer, and takes every lead against the mean of one register in 16,
measured again after each move. Placed leads came out at 20 to 33 ps at
FF, but the routed ones at 4.5 to 40.3 ps: the small sizes (BUFx2, BUFx4)
read 17 to 25 ps more lead on placed wires than routing gives. Run 77
allows BUFx6f, BUFx8 and BUFx12f alone and aims at 35 ps at FF. The
figures on the flow's routed extraction follow.

=================================== ========= ========= ========= =========
Figure                              Run 42    Run 74    Run 76    Run 77
                                    (1.1)     any feed  sampled   large
                                                        mean      sizes
=================================== ========= ========= ========= =========
SRAM lead at FF (ps)                6.6 to    22.1 to   4.5 to    9.9 to
                                    48.3      83.7      40.3      44.4
SRAM lead at SS (ps)                37.9 to   62.4 to   17.0 to   37.9 to
                                    109.2     209.2     93.2      104.8
register mean arrival at SS (ps)    298.8     376.1     287.9     289.4
flow setup / hold after ECO (ps)    +37.2 /   +11.5 /   +63.2 /   +38.6 /
                                    +8.3      +8.1      +8.1      +8.1
=================================== ========= ========= ========= =========

Run 75 was judged on its placed estimates alone and is left out of the
table. The routed leads of run 77 still move by up to 25 ps from the placed
ones either way, so the specification (section 7.7) states windows that
every SRAM must meet on the routed partition, on each corner's sign-off
extraction: 5 to 60 ps at FF and 30 to 120 ps at SS. Run 78, the partition
of run 77 taken through the whole sign-off command, passed every check but
the run record, whose row its scratch configuration lacked, with +41.8 ps
of setup and +5.9 ps of hold.

3 Register Files
================

The top's register file buffers now take the tree level above the nearest
leaf that brings them nearest a lead of 20 ps at FF. On run 73 the leads are
9.2 to 30.9 ps at FF and 15.6 to 61.4 ps at SS on the sign-off extraction,
against -8.9 to -4.8 ps and -16.0 to -11.8 ps in release 1.1. The
specification's windows are 5 to 50 ps at FF and 10 to 90 ps at SS.
``make macro-clocks`` measures every SRAM and register file clock pin
against the windows of its level, and was seen to fail on a window of 200
to 300 ps (``make macro-clocks-bad``).

4 Not Run
=========

The runs of this record were built before the spare cells and the clock
spacing rule of release 1.2. Release 1.2's own figures come from its
``make signoff`` run (runs/index.rst). Run 71's sign-off was not run, and
neither scan shift nor flat timing was run on runs 71 to 78.
