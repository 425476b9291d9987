===============================
003 Partition, Band Congestion
===============================

.. ---------------------------------------------------------------------------
.. 003-partition-congestion.rst  routing congestion in the partition's cell band
.. ---------------------------------------------------------------------------

1 Cause
=======

The global route of run 4 overflowed on 907 edges at a layer adjustment of
0.25, nearly all horizontal, and the router placed the tightest spot at
106% of what detailed routing can fill. Total demand was only 33% of the
tracks, so the fault is local. The nets through the overflowed edges were
traced to their drivers and the cells were sorted into the fan-in cones of
each subtable. The largest groups, counted in overflowed edges crossed,
were these::

  4959  fakeram_256x64 read data
  4147  OR2x2, subtable cones (install word and filter bit selection)
  3078  fakeram7_128x64 read data
  2723  XOR2x2, subtable cones (hash trees)
  2488  BUFx3, shared by several subtables (key and scan enable trees)

The cones were placed out of slice order. Subtable 1's hash lay at x = 100
to 120 um, under subtable 2's macros, and 236 of subtable 3's 256 metadata
filter flops lay west of x = 40 um, 120 um from their slice. The install
buffer (``buffer_pair``, ``buffer_l2_word``, ``buffer_l3_word``) is one copy
for the partition, placed near x = 50 to 100 um, so the filter and bucket
words of all four subtables run to it and back. Read data of every macro
and the key of every hash therefore cross the middle of the band.

2 Fences Tried
==============

Each subtable's cone (its registers, macros, mask words and every gate in
their fan-in, 4,890 cells a subtable) was given a region covering its
slice. The placer keeps all other cells out of a region, so the shared
logic went to the channels and the edge strips. With a 10 um strip kept
free along the south edge, the shared install buffer still lay far from
every slice::

  GPL-1018 Final HPWL (um): 669828.20   (run 4: 395478.81)
  worst slack max -393.6
  GRT  11476 gcell edges exceed the adjusted capacity by 14410 tracks

Fences were dropped. They need the install buffer inside the subtables
(section 4).

3 Fix
=====

Global placement now pads every cell by one site on each side and swells
cells where routes pass 85% of the tracks (``place_padding``,
``place_rc_target``). The table compares the runs at a layer adjustment of
0.25.

======================== ============ ============ ============ ============
Figure                   Run 4        Run 5        Run 6        Run 10
======================== ============ ============ ============ ============
Placement                flat         fences       padded       padded
Overflowed edges         907          11,476       651          1,866
Tightest spot            106%         143%         108%         112%
Die above 100%           0.5%         18.6%        0.3%         1.8%
WNS after placement, ps  +60.2        -393.6       +68.9        +58.8
======================== ============ ============ ============ ============

Run 10 differs from run 6 by the SRAM rows of record 004, which moved the
macros by up to 0.3 um and one row, and by the hold buffers of the clock
tree stage, which run 6 had not yet placed. The overflow is against the
adjusted capacity only (GRT-9010: all edges have free tracks), and
detailed routing of runs 9 and 10 ended with no violation.

4 Open
======

The overflow is not zero, so the target of judging at global route with no
overflow is missed. The remedy lies in the RTL. With the install buffer
split into one copy in each ``mfc_subtable`` (768 more flops, no change at
the ports, as only the target subtable loads and writes it), each subtable's
logic would have no wide data path to the others, and fences per slice
could be used. A uniform placement density and a layer adjustment of 0.15
were also tried, and both left more of the die above what detailed routing
can fill.
