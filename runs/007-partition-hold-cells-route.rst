==========================================
007 Partition, Hold Cells and Second Route
==========================================

.. ---------------------------------------------------------------------------
.. 007-partition-hold-cells-route.rst  hold cells, swelling and routed ECO
.. ---------------------------------------------------------------------------

1 Hold Cells
============

Hold repair may now use the HB delay cells (``hold_cells``), which the
dont-use list otherwise bars with every xp cell, and its buffer limit is
raised to 40% (``hold_buffer_share``). Run 19 placed the netlist of run 16
in the same way. Hold repair after the clock tree inserted 3,654 cells and
finished within the limit::

  [INFO RSZ-0032] Inserted 3619 hold buffers.
  worst slack min 9.7

Of these, 2,012 were HB4xp67 and 825 HB1xp67. The repair at global route
added 1,562 more, against 5,887 and 5,149 plain buffers in run 16.
The overflow did not follow, with 91 edges on the first route and 44 after
the repair. The hold cells were therefore not its cause.

2 Key Register Spot
===================

The cells in the overflowed spot of run 19 (x = 60 to 125 um, y below
30 um) were sorted by the subtable cones of record 006. The spot held the
key register (394 flops and 413 input buffers), 656 hold cells, 501
cells shared by the subtables, and 2,718 cells of all four subtable cones,
811 of them from subtable 0 and 511 from subtable 3, whose slices lie
farthest away. The nets through the overflowed edges were mostly those of
the masked key (OR2x2 gates with a fanout of 3 to 4) and of the mask
read-back (OA332x1). Each key bit feeds all four
subtables, so the key pins cannot be ordered by slice, and timing-driven
placement draws the first gates of every hash toward the key register.

The placer's own estimate showed the same spot above its target on each
pass, while the swelling of cells never started (the cell area grew only
by the 3.92% of timing repair)::

  [INFO GPL-0047] Routing estimate: top 1% at 1.268 of the target, top 5%
  0.952 horizontal, 0.942 vertical, wire 316621 um.

The swelling target was lowered from 85% to 80% of the tracks
(``place_rc_target``). A global route straight after detailed placement
then went from 24 overflowed edges to none. Run 20 took this through the
flow. Run 21 tried 75% and was dropped: it left one edge after the repair
as well, with 4% more wire. A round limit on the router
(``-congestion_iterations 100``) changed no figure and was not kept.

3 Routed ECO
============

Detailed routing of run 20 reached no violation at its sixth pass (1,471
at the first). The ECO stage then read setup +49.4 ps and hold +10.8 ps
and started no round, while sign-off read hold at FF of +4.7 ps, on the
scan input and command ports::

  Startpoint: scan_in[7] (input port clocked by clk)
  Endpoint: g_subtable[3].u_subtable.u_meta_filter.g_quarter[0]
            .quarter_bits[14]$_DFF_P_
  0.0047   slack (MET)

The extraction reaches the timer only through a SPEF file, and the port
budgets count from the mean clock arrival that was current when the
constraints were read. The ECO stage now writes the SPEF, reads it for
each corner and reads the constraints again, and a round starts for hold
under its 10 ps margin as well as for a setup miss. On the same database
it read hold -3.9 ps, so run 22 repaired hold on the routed database
(1,395 cells), routed the touched nets again (68 violations, none after
six passes) and ended at setup +63.1 ps and hold +14.4 ps.

4 Results
=========

The runs are compared in the following table. Figures after routing are
those of sign-off (groups slack, electrical, placement, routing, macros
and grid), with setup at SS and hold the worse of SS and FF. The index
counts the overflow after the repair at global route.

=============================== ========== ========== ========== ==========
Figure                          Run 16     Run 19     Run 20     Run 22
=============================== ========== ========== ========== ==========
Hold cells                      plain      HB         HB         HB
Swelling target                 85%        85%        80%        80%
Routed ECO measure              n/a        n/a        extract    SPEF
WNS after detailed placement    +52.5      +52.5      +58.6      +58.6
Hold cells, all stages          11,036     5,216      4,801      6,196
Overflowed edges, first route   82         91         8          8
Overflowed edges, repaired      46         44         1          1
Tightest spot                   100%       99%        105%       105%
Setup at global route, ps       +27.8      +23.8      +43.7      +43.7
Routed violations               n/a        n/a        0          0
Setup SS, ps                    n/a        n/a        +64.2      +64.4
Setup FF, ps                    n/a        n/a        +211.8     +212.0
Hold SS, ps                     n/a        n/a        +8.6       +37.6
Hold FF, ps                     n/a        n/a        +4.7       +14.3
Cells without fill and taps     n/a        n/a        30,107     31,541
Area of cells and macros, um2   n/a        n/a        13,549     13,642
=============================== ========== ========== ========== ==========

All six sign-off groups passed on runs 20 and 22. The clock tree of run 20
has 270.8 to 301.3 ps of latency and 30.5 ps of skew, and the final
utilization is 59%.

5 Open
======

One edge stays one track over the adjusted capacity after the repair at
global route (x = 90 um, y = 8.6 um, beside the key register), so the
target of no overflow before detailed routing is missed by that edge.
Detailed routing closed it. The spot is set by the key register, which
feeds all four slices from the middle of the south edge.

6 Not Checked
=============

Only the groups named above were run. DRC, LVS, IR drop, power, the
crossings and the netlist bench were not run on runs 20 and 22. Hold at
FF still rests on FF views that lack some XOR and XNOR arcs (STA-1122),
and every path through an SRAM rests on its typical-only view.
