===============================================
029 Review Fixes, Hold Trim and Release 1.3.2
===============================================

.. ---------------------------------------------------------------------------
.. 029-hold-trim-release-1-3-2.rst  review fixes, top hold trim, release 1.3.2
.. ---------------------------------------------------------------------------

This record closes four open findings of the reading of release 1.3.1
(Maipo-MFC Design Review, section 4.6, F1, F3, F4 and F6), finishes the
listing of the nets over the glitch bound, measures the clock insertion
delays of release 1.3.1 again, and removes hold cells of the top that the
routed layout no longer needs, which makes release 1.3.2. Runs 124 to 127
were built on 8 threads from the stage databases of runs 122 and 123 (run
record 028), in copies of that build.

1 Review Fixes With Unchanged Layouts
=====================================

Run 124 builds the partition's ECO and final stages again from run 122's
detailed route with the second hold pass narrowed to the SRAM inputs
(F1): every input of a standard cell and every output port is now left
out of it. Run 125 builds the top's fill stage again from run 123's shift
ECO with the constraints read after the extraction (F3). Both give the
DEF and GDS checksums of release 1.3.1, with the same 104 ends and 92 hold
cells in the partition's pass and the same 234 cells returned to LVT at
the top. Neither changes a layout, and release 1.3.2 keeps both.

2 Clock Insertion Delays
========================

Run 126 is ``make handoff`` on run 125's build. Its Liberty views give
the insertion delays at zero input slew that the integration notes
(section 4) now hold: 193 to 335 ps at SS and 109 to 180 ps at FF at the
partition's ``clk``, 379 to 554 ps and 220 to 309 ps at the top's ``clk``,
and 96 to 104 ps and 62 to 68 ps at its ``apb_clk``. Release 1.2 read 165
to 298, 99 to 169, 359 to 510, 216 to 298, 94 to 103 and 62 to 69 ps.
The hand-off set of release 1.3.2 was built and checked (section 6), and
its insertion delays were not read again.

3 Listing Rules
===============

The listing of the nets left over the bound (``make crosstalk-leftovers``,
specification section 8.4.1) now also takes every net under the bound
whose estimate exceeds the least margin of one of its receivers (F4), and
gives the spread of the aggressors' crossings of each case. Run on the
partition of release 1.3.1 with a case failing whose spread stays over
10 ps, the check failed on ``_16677_`` at SS, held low, at 10.0 ps after
the second run of its deck. A third run brought the spread to 4.1 ps, and
a deck now gets up to three runs. ``make crosstalk-leftovers-spread-bad``
holds that net to one run and must see the check fail, which it did
(75.0 ps after one run). The calibration fails on the same spread.

With these rules the partition's listing of release 1.3.1, which 1.3.2
keeps, is unchanged: no partition net under the bound exceeds a receiver's
margin (the partition has no SLVT cells), 17 nets are over a margin at SS
and 9 at FF, and no deck failed.

Reading the bad cases again showed two faults of their own. The last
pattern of ``crosstalk-calibrate-bad`` and ``crosstalk-leftovers-bad``
held a comma, which make's argument list cut, so that the check matched
only ``^crosstalk_...:.FAIL``; the patterns now hold no comma. And
``crosstalk-calibrate-bad`` passed on release 1.3.1: its net,
``scan_en``, reads 1 mV at FF since release 1.3 put the port cell at the
pin. The calibration of the partition (57 cases, all under the estimate)
showed ``_05760_`` at FF with 273 mV simulated against a driver-only
estimate of 185 mV, and the bad case now judges that net by that estimate
and fails as it must.

4 The Top's FF Listing of Release 1.3.1
=======================================

The top's FF pass of release 1.3.1, stopped after 405 nets in run record
028, ran to its end on the same build: all 1,896 nets simulated, 1,778
under every receiver margin, 118 over one, and no deck failed. 101 of the
118 are held against a cell's margin and 17 against the floor of a
partition pin; 53 lie within 20 mV of their margin and one beyond 100 mV
(``net7389``, 415.9 mV at ``load_slew7340`` A against 280.2 mV). No peak
exceeds the estimate (at most 0.99 of it, median 0.65). These are the
figures of release 1.3.1; release 1.3.2 has its own listing (section 7).

5 Hold Trim at the Top
======================

The top's hold repair on the global routes pads paths that its functional
ECO then slows by setup repair and routing. On the layout of run 123,
timed at SS and FF with the crosstalk terms on and off, 374 of the 2,388
hold cells had more than 30 ps of hold to spare, and of the 397 cells
that the global route stage's two hold repairs placed, 360 did. Of the cells that
the ECO's own passes placed, 14 of 1,989 did.

The functional ECO now removes, after its setup repair and before its
hold repairs, the first cells of each chain of hold cells of earlier
repairs where the worst hold path through the chain, at SS and FF, rising
and falling, with the terms on and off and with the shift paths timed,
keeps 20 ps without them (``flow/hold_trim.tcl``, specification section
8.4). The hold repairs that follow pad any end under its margin again.
Run 127 builds the top's ECO, shift ECO and fill stages from run 123's
detailed route with it. The trim found 219 chains and removed 287 cells
from 171 of them, and the ECO's hold repair then padded 979 ends with
1,979 cells, against 978 and 1,978 in run 123.

=============================================== ===================== =====================
Figure                                          1.3.1 (run 123)       trimmed (run 127)
=============================================== ===================== =====================
top's own hold buffers                          2,388                 2,101
top's own placed cells                          15,106                14,819
top's own repair buffers                        3,542                 3,542
sign-off setup / hold, top                      +52.9 / +15.1 ps      +56.5 / +15.1 ps
screen, SS setup with the terms, func           -40.7 ps (19 ends)    -35.5 ps (18 ends)
screen, SS hold with the terms, func / shift    +15.8 / +15.8 ps      +15.6 / +8.3 ps
screen, FF hold with the terms, both modes      -25.8 ps (3 ends)     -26.1 ps (4 ends)
nets over the glitch bound, SS / FF             1,884 / 1,896         1,872 / 1,903
SLVT cells returned to LVT at fill              234                   275
top's SLVT share                                27.0%                 27.0%
=============================================== ===================== =====================

The fourth FF hold end is ``lkp_key[369]`` at -0.1 ps, a port path like
the other three (``lkp_key[322]``, ``[311]``, ``[315]``), which the trim
cannot touch: it removes no cell whose paths keep less than 20 ps with
the terms on, and these read 0 ps or less. Its slack moved with the
rerouting of the ECO (3,432 nets routed again, against 3,302).

The partition was timed the same way on run 122's layout: 31 of its
hold cells would go at 20 ps, 124 in the block, so the trim stays at the
top.

6 Release 1.3.2
===============

Runs 128 and 129 are a ``make signoff`` of commit 6952a30, the first with
the trim, on a clean clone with an empty build folder on 8 threads. The
partition's DEF and GDS equal release 1.3.1's, and the top's equal run
127's (DEF ``c67ad454...``, GDS ``41e8533c...``). The partition signs
off (29 items, the locked limits compared), and every project check
passes but the crosstalk screen. The top's sign-off passed every item but
its record: the cell area of 2,141.5 um2 lay 2.8% under the 2,203.2 um2
of ``runs/signoff.csv``, which held release 1.3's figures. The record was
written again by the sign-off command (``--record``) from run 127's top and
run 122's partition, whose layouts are those of runs 128 and 129.

Runs 130 and 131 are release 1.3.2's ``make signoff`` of commit da4a58d,
which holds the new record, on a clean clone with an empty build folder
on 8 threads, while the top's listing (section 7) and CI ran beside it.
The partition ends SIGNOFF PASS with 29 items, the locked limits
compared, and the top SIGNOFF PASS with 30 items, its record now met. ``make signoff``
ended with exit status 2 after 130 minutes, failing only the crosstalk
screen, whose figures equal run 127's. The DEF and GDS of both
levels equal those of runs 128 and 129, so they are equal from two builds,
and ``make base-layers-record`` wrote them to
``designs/base_layers.sha256``::

  226446302cc75dc138c97565815d84d6882f5f1270bec7fc2973096541736d19  partition/6_final.def
  333ccc6a6e25d542195f86e228f6f675ea6feb2497c068f3295dd7706f51b1df  partition/6_final.gds
  c67ad454a95205a8e344de12690bb22f2350d909d4ae9c768e90784e716cff34  top/final.def
  41e8533cf9da13fcf69c0ea1573d83e34aab34a6812bb12ef01bc49d697f9c91  top/final.gds

``signoff run --release`` on each level of the same build passed on the
partition (29 items) and failed on the top (routing, levels, record): it
was started while ``make signoff``'s own runs were rewriting
``build/signoff`` on that build, so it found no run of the partition's own
that had judged its GDS and read a top power of 25.2 mW without the
partitions'. It was not run again for time.
``make handoff`` and ``make handoff-check`` passed on the build of runs
128 and 129, and ``make base-layers-check`` passes on both builds. CI
(``.ci/run``) passed on a clean clone of da4a58d with an empty HOME in
24 minutes, with the release run and the listing on the same machine;
unloaded it took 18 minutes on bae8780.

7 The Listing of Release 1.3.2
==============================

The top's decks of release 1.3.1 served few nets of release 1.3.2, since
the ECO routed 3,432 nets again and moved their neighbours' couplings.
The SS pass ran the 1,872 nets over the bound in the screen's order,
highest estimates first, and one net under the bound over a receiver's
margin, and was stopped for time. Its table holds the first 1,600 nets,
whose decks had all finished (``--net``): 1,541 under every margin, 59
over one (by up to 78.8 mV, ``net7389`` into an SLVT ``BUFx3``), no deck
failed and no peak above the estimate (at most 0.92 of it). 272 nets over
the bound, the net under it and the whole FF corner were not simulated,
and the check fails for them. The tables beside this record in
``runs/029-hold-trim-release-1-3-2/`` are ``mfc_partition.tsv`` (release
1.3.1 and 1.3.2, both corners), ``mfc_top.SS.tsv`` (release 1.3.2, SS,
partial) and ``mfc_top.1-3-1.FF.tsv`` (release 1.3.1, FF, written by the
check of run record 028 before the rules of section 3).

8 Not Run
=========

The top's FF listing of release 1.3.2 did not finish (section 7). The
calibration (``make crosstalk-calibrate``) ran on the partition of release
1.3.1, which 1.3.2 keeps, and not on the top of release 1.3.2. The
partition's hold trim was timed and not built.
