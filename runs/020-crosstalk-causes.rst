=====================================
020 Crosstalk Failures of Release 1.2
=====================================

.. ---------------------------------------------------------------------------
.. 020-crosstalk-causes.rst  crosstalk failures of release 1.2 by cause
.. ---------------------------------------------------------------------------

Release 1.2 fails the crosstalk screen at both levels (run record 019).
Before a fix is chosen, the screen now counts the nets over the glitch
bound, and the ends that miss with the router's crosstalk terms, by the
causes of specification section 8.4. ``make crosstalk`` was run on the
routed databases and sign-off extraction of runs 79 and 80 on 4 threads,
and took 41 s for both levels. Every figure below comes from that run
(``report.txt`` and ``causes.tsv`` of each level).

1 Screen
========

The net part of the screen's router session now also writes each net's
routed length by layer. The timing part takes every path that misses with
the terms on, finds the same path again with the terms off, pin by pin and
edge by edge, and writes the delay of each stage in both states with the
launch and capture figures of the path. The screen fails unless each
path's stages add up to its arrival and the parts add up to the change of
its slack, and unless the ends match the timing summary and the endpoint
table. The verdicts and every other output file of the screen are the same
as before the change, as the following table gives.

=============================== =============== ===============
Figure (SS / FF)                Before          After
=============================== =============== ===============
partition nets over the bound   1,462 / 989     1,462 / 989
top nets over the bound         2,915 / 2,424   2,915 / 2,424
partition ends, setup / hold    131 SS / 593 FF 131 SS / 593 FF
top ends, setup / hold          803 SS / 1,272  803 SS / 1,272
                                FF              FF
items failing, partition / top  15 / 19         15 / 19
=============================== =============== ===============

``make crosstalk-bad`` now also drops one layer of one net from the wire
table and one stage of one path from the stage table, and the screen fails
on both::

  crosstalk: FAIL .../causes_wires/wires.tsv: net _00001_ has 0.594 um by layer against 7.27 um
  crosstalk: FAIL .../causes_stages/stages.SS.func.tsv: stages of setup end g_subtable[3].u_subtable.bucket1[0]$_DFF_P_/D add up to 1166.452 ps with the terms on, against an arrival of 1316.893 ps

2 Causes
========

The nets over the bound and the ends that miss in the functional mode are
counted by cause in the following tables, as any and primary counts. The
primary counts add up to the screen's totals. An end counts under the
causes of the net on its path whose stage the terms harm most.

========================= =============== =============== ========== ========== ==========
Partition                 Nets SS         Nets FF         Setup SS   Hold SS    Hold FF
========================= =============== =============== ========== ========== ==========
hold padding              12 / 12         10 / 10         0 / 0      10 / 10    20 / 20
port wire                 33 / 22         21 / 11         10 / 10    14 / 4     23 / 4
one neighbour             78 / 74         57 / 53         1 / 0      1 / 0      182 / 177
driver strength           1,455 / 1,353   984 / 915       131 / 121  15 / 1     592 / 392
layer                     844 / 0         594 / 0         39 / 0     13 / 0     537 / 0
none                      1 / 1           0 / 0           0 / 0      0 / 0      0 / 0
all                       1,462           989             131        15         593
========================= =============== =============== ========== ========== ==========

========================= =============== =============== ========== ========== ==========
Top                       Nets SS         Nets FF         Setup SS   Hold SS    Hold FF
========================= =============== =============== ========== ========== ==========
hold padding              4 / 4           2 / 2           4 / 4      214 / 214  577 / 577
port wire                 641 / 640       549 / 549       17 / 17    455 / 241  842 / 282
one neighbour             391 / 156       345 / 119       56 / 52    184 / 1    479 / 19
driver strength           2,878 / 2,113   2,368 / 1,754   803 / 730  124 / 37   824 / 380
layer                     2,272 / 2       1,893 / 0       653 / 0    449 / 0    1,065 / 13
none                      0 / 0           0 / 0           0 / 0      0 / 0      1 / 1
all                       2,915           2,424           803        493        1,272
========================= =============== =============== ========== ========== ==========

The starts and ends of the same ends are counted in the following table.

========================== ========== ========== ========== ========== ========== ==========
Kind                       Partition  Partition  Partition  Top        Top        Top
                           setup SS   hold SS    hold FF    setup SS   hold SS    hold FF
========================== ========== ========== ========== ========== ========== ==========
start: register            130        0          568        783        37         428
start: input port          1          10         19         5          456        832
start: scan input          0          5          6          1          0          0
start: partition pin       0          0          0          14         0          12
end: register D            121        10         47         289        481        1,235
end: register SI           0          5          25         1          12         33
end: SRAM or register file 0          0          521        1          0          4
end: output port           10         0          0          6          0          0
end: partition pin         0          0          0          506        0          0
========================== ========== ========== ========== ========== ========== ==========

3 Findings
==========

A weak driver is behind almost every net over the bound: 1,455 of 1,462
on the partition and 2,878 of 2,915 on the top, where 1,233 and 2,076
have an x1, x2 or smaller cell and the rest a time constant over 50 ps.
The cause does not single these nets out, since it holds for 26,318 of the
partition's 28,469 nets and 10,953 of the top's 13,723. What sets them
apart is length. On the partition 1,147 of them run mostly on M4 to M6,
with a median of 37 to 52 um on the main layer's nets, while 20,284 of
its 28,469 nets run mostly on M2 and M3 with a median of 1 to 3 um. The
top's run mostly on M4 (1,118), M6 (748), M2 (571) and M7 (301), and its
M2 nets over the bound have a median of 58 um against 3 um for all its M2
nets. Coupling to a single neighbour is rare on the partition (78 nets),
so spacing pairs would cover little there. On the top it holds for 391
nets, 285 of them beside another bit of their own bus, and 147 of those
are ``ins_key`` bits on M7. The top's port wires (641) are mostly the
north inputs' M7 wires from their port cells to their repeaters (221
install and 44 configuration nets) and the key broadcast into the
partitions' pins, which run record 017 left for shields or a split of the
broadcast registers.

Setup is lost in the data stages alone. On the partition the terms take
24,549 of 24,600 ps from the 131 ends in their data stages, and the stage
that changes most is mostly a key register's output (class key broadcast
on 90 ends), as in run record 017::

  SS func setup: of the 24600 ps that the terms take from the 131 ends, the stages of the data paths carry 24549 ps, ...
  The largest stage change is 132.1 ps on _05288_ (SDFHx3_ASAP7_75t_L, driver strength) to g_subtable[2].u_subtable.bucket1[0]$_DFF_P_/D.

On the top, 506 of the 803 setup ends are partition pins, fed by x1 flops
and inverters of the broadcast. Every setup end has the driver cause, so
upsizing and buffering would have to cover the broadcast's 338 distinct
stage nets on the top and 73 on the partition.

Hold misses have other causes at each level. On the partition, 521 of the
593 FF ends are SRAM write data and address pins, whose stage nets are
driven mostly by NOR2x1 cells, and on 162 of them one neighbour takes over
half of the stage net's coupling. Only 130 of the 593 ends have a stage
net over the glitch bound, so the glitch fixes and the hold fixes mostly
cover different nets.

On the top, most hold ends start at input ports, and the stage that
changes most is a hold delay cell's net (577 of 1,272 at FF) or a port
wire (282). A wire fix alone cannot close the top's hold, because 32,658
of the 77,271 ps that the terms take at FF are the rise of the registers'
hold times, not stage delay::

  FF func hold: of the 77271 ps that the terms take from the 1272 ends, the stages of the data paths carry 44613 ps, the launch clock 0 ps, the capture clock 0 ps, the setup or hold times of the ends 32658 ps ...

No clock arrival changes with the terms at either level.

Taken by primary cause, only a fix of driver strength (upsizing, and
buffering the long nets) reaches most nets and setup ends: 1,353 nets and
121 setup ends of the partition, 2,113 nets and 730 setup ends of the top.
Spacing or shielding single pairs reaches 74 and 156 nets, and a fix of
the top's port wires 640. A fix of the hold padding reaches few nets over
the bound but 577 of the top's 1,272 FF hold ends, and 42% of the top's
hold loss at FF lies in the registers' hold times, which follow the data
edge at the register rather than any one stage.

4 Not Done
==========

No fix was tried. The cause rules are the screen's own and were not
compared with another tool. The neighbour cause rests on coupling
capacitance, not on a measured parallel length, and the layer cause on the
length of the wire, not on where its coupling lies. An end counts under
one net, although most paths that miss carry several stages that the
terms harm. The top is screened with the partitions as abstracts, so
coupling between the top's wires and the partitions' own is not seen. The
shift mode's figures are close to the functional mode's and stand in the
reports alone.
