==============================================
006 Partition, Split Install Buffer and Fences
==============================================

.. ---------------------------------------------------------------------------
.. 006-partition-subtable-fences.rst  new partition RTL, and fences per slice
.. ---------------------------------------------------------------------------

1 New RTL
=========

The install buffer is now one copy in each ``mfc_subtable``, so no filter
or bucket word runs between slices. Synthesis of the new RTL (run 15)
reported::

  Note: [FLOW-040] 22880 cells, 5721 of them registers, area 12097.0; the
  clock of 1000 ps is met with 1 ps to spare, by an estimate of the layout

Run 16 took this netlist through the flow of run 10 unchanged, up to
global routing. The overflow fell from 1,866 edges to 82 on the first
route and to 46 after the repair at global route. Every overflowed edge
was horizontal and lay between x = 60 and 125 um and below y = 30 um,
where the key pins enter the band::

  [INFO GRT-9010] 82 gcell edges exceed the adjusted capacity by 82 tracks
  Tightest area (71.8, 52.4) (74.1, 54.7) um: 100% of what detailed
  routing can fill; 0.0% of the die is above 100%

2 Fences
========

Each subtable's cone (its registers, macros and mask words and every gate
in their fan-in up to the next register) was put in an exclusive region
under its slice, from a 5.4 um strip along the south edge up to one halo
under the filters, with 1.08 um between neighbouring regions. The
regions were dropped after global placement, so that repair and
legalization stayed free. About 5,250 cells fell in each cone, at 48% of
its region, and the key register, the command register, the merge and the
mask read-back (about 1,900 cells) stayed outside. Run 17 took this to
global routing. Run 18 also moved every gate that reads one subtable alone
into that subtable's region (585 gates, among them the first levels of the
mask read-back) and let other cells into the regions. It was stopped after
global placement.

Both runs lengthened the wires by far more than the overflow of run 16
could repay. The cones filled their regions evenly, while the free
placement of run 16 had put part of each subtable beside the key register
and part above its neighbour's cone. The mask read-back and the key
register then drew every slice's nets into the south strip, where run 17
overflowed::

  [INFO GRT-9010] 3340 gcell edges exceed the adjusted capacity by 3746 tracks
  Tightest area (119.7, 3.4) (122.0, 5.7) um: 109% of what detailed
  routing can fill; 2.4% of the die is above 100%

The runs are compared in the following table. Slacks are at the slow
corner, after global placement with ideal clocks and after the repair at
global routing.

============================== ============ ============ ============
Figure                         Run 16       Run 17       Run 18
============================== ============ ============ ============
Placement                      free         fences       regions
Placement wire (HPWL), um      290,164      443,807      403,578
WNS after global placement     +15.5        -94.8        -254.8
Overflowed edges, first route  82           3,340        n/a
Overflowed edges, repaired     46           1,844        n/a
Global route wire, um          410,885      573,618      n/a
Setup after repair, ps         +27.8        -30.2        n/a
Hold after repair, ps          +11.6        +12.2        n/a
============================== ============ ============ ============

Fences were dropped again. The per-slice split of the install buffer
removed nearly all of the overflow without them.

3 Hold Repair
=============

Hold repair after the clock tree of run 16 stopped at its buffer limit::

  [INFO RSZ-0032] Inserted 5852 hold buffers.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
  inserting 5852 buffers

The repair at global route added 5,149 more. A fifth of them lay in the
overflowed spot, ahead of the D inputs of the key register. The key words
are behind clock gates and clocked about 20 ps after the mean arrival from
which the input budgets count, so each key input needs about 27 ps at FF
with the 10 ps margin, and plain buffers give about 10 ps each. Run
record 007 takes this up.

4 Not Checked
=============

Runs 16 to 18 were not routed in detail. Run 18 was not routed at all, so
its overflow is unknown. The fences were tried with one strip height and
one gap, and with the cones traced backwards from the registers only.
