=====================================
034 Crossing ECO on the Frozen Top
=====================================

.. ---------------------------------------------------------------------------
.. 034-crossing-eco-on-frozen-top.rst  APB crossing mends as an ECO
.. ---------------------------------------------------------------------------

Release 1.5 laid the top out again with the APB crossing mends of releases
1.4 and 1.5, and fell behind release 1.3.3 on the crosstalk screen and the
cell count (run record 033). Release 1.6 freezes the top at release 1.3.3
and carries the mends as an ECO on its database. The partition is not
changed.

1 Frozen Top
============

The RTL, bench, design descriptions, top flow and router settings are
release 1.3.3's again, and the mends of the RTL and of the bench (the run
``reset_cuts`` with its part ``apb_late_master``) are the patch
``eco/crossing.patch``, which make applies to a copy in ``build/eco/src``.
``make route-top`` on the frozen scripts (run 163) gives release 1.3.3's
DEF and GDS byte for byte::

  ffe8f192f3746fde...  top/final.def   (release 1.3.3: ffe8f192f3746fde...)
  acc8a0848802164e...  top/final.gds   (release 1.3.3: acc8a0848802164e...)

The top synthesized from the patched copy equals release 1.5's netlist
(sha256 cc1214b1...), 7,664 cells against the frozen top's 7,145.

2 Netlist Patch
===============

No tool computes the patch, so ``eco/netlist_patch.py`` writes it. Both
netlists are simulated on the same 32,768 random values at every register
output, macro and partition output and input port, and every register
input, macro input and output port whose values differ is an end. The
logic that drives an end in the new netlist is copied gate by gate, down to
registers, ports and macro outputs, and a net of the frozen layout stands
in for a copied one only where both depend on the same ten or fewer
sources, all of whose 1,024 values the random ones then cover. Frozen
cells that drive nothing afterwards are removed.

A first patch took any net of equal values, and mended ends with one gate
on their old input where the new function lay inside or held the old one
(318 of 403 ends). The sign-off command's equivalence check found 290
registers wrong on it: an equal value on 32,768 random draws does not
cover a case that needs a 12-bit address match, and a mend's condition was
judged on the few draws that reach it. Buses of the register files and
partitions had also been left out, so their pins were neither ends nor
sources. With buses read bit by bit from the Liberty and the ten-source
rule, the equivalence check passes on the patched database::

  PASS  equiv        6 of 6 items passed, 25 s

The patch has 659 ends (256 of them register file write data and mask
pins), adds 1,886 cells, among them 55 registers, and removes 1,173. A new
register takes the clock leaf whose driver is nearest, becomes the scan
flop of its drive and enters the chain just ahead of the nearest scan flop
of its clock: run 170 left them plain, and the project's scan check failed
it (``scan_chains: mfc_top FAIL plain_flops 55 flops without scan``).
Run 171 gave new and renamed registers names without the escaped brackets
that the database keeps for the frozen ones, and the sign-off command's
extraction then named them apart from the netlist (``FAIL parasitics ...
305 of 16801 loaded nets have no or partial parasitics``). Run 172 keeps
the brackets escaped.

3 Where the Patch Goes
======================

On the routed, filled top (``ECO_FROM`` = ``15_fill``, runs 164 to 167),
with only the nets whose pins changed routed again, the router does not
close. The new cells crowd the hit-bit register column (256 registers in
14 by 36 um, bins at 65 to 78% cell area) and the APB block, where the
frozen wires leave no tracks::

  GRT-0752 Incremental routing of 1351 nets left an overflow of 20.
  DRT-9910 7770 violations are left after 1 rounds; this layout does not close.
  Violations left: ... more nets than tracks at ( 298.07 145.44 ) ...

Placing new cells at the mean of their pins stacked them on shared
drivers (run 164, global route overflow 2,911); drawing them to their
loads (run 166, overflow 66) and moving them out of bins over 45% (run
167) lowered the overflow, and routing the short nets beside them again
did not help the detailed route. These runs used the first patch.

On the globally routed top (``ECO_FROM`` = ``11_route_global``, run 169),
whose routes the patch keeps for untouched nets, the top flow's detailed
route, ECO and fill stages close, but the screen reads far worse than
release 1.3.3. On the top after its clock tree (``ECO_FROM`` =
``10_clock``), the flow's route, ECO and fill stages run unchanged in
``build/eco/top`` and close (runs 170 to 172, with the exact patch).
Placement and tree of release 1.3.3 stay, and every wire is routed anew,
so each change before the route draws the port paths' wires anew: runs
170 and 171 differ only by the 55 scan flops, and their screens differ by
up to 15 ps at single ends. Putting run 170's registers on the chains in
its routed top alone was tried and not finished, since a register on the
partitions' early clock leaf missed shift hold by 328 ps ahead of a flop
of a later leaf.

4 Results
=========

The screen's timing of each layout, read with the screen's own method on
the open tool's extraction of the final DEF (ps, worst and failing ends),
is given in the following table, with the block's placed cells from ``make
cell-count`` and the top's hold buffers.

=========== ================================== ============ ========= ========== ========= ======
Run         Layout                             SS setup     SS hold   FF hold    cells     hold
=========== ================================== ============ ========= ========== ========= ======
1.3.3       release, no mends                  -16.9, 5     +1.9      -10.6, 3   131,099   2,101
1.5         new layout (run record 033)        -26.7, 6     -22.7, 1  -8.0, 2    132,495   2,640
168         clock stage, first patch           -23.9, 11    -8.2, 4   -6.9, 3    131,955   2,326
169         global route, first patch          -35.6, 11    -18.1, 3  -26.7, 7   n/a       n/a
170         clock stage, no scan               -16.2, 8     -1.6, 1   -13.2, 2   132,168   2,315
171         clock stage, scan                  -18.0, 13    -16.5, 1  -22.3, 2   n/a       n/a
172         clock stage, names escaped         -18.0, 13    -16.5, 1  -22.3, 2   132,123   2,232
=========== ================================== ============ ========= ========== ========= ======

Run 172 is release 1.6; its layout equals run 171's, whose names alone
it mends. On the ECO's targets it meets the top's hold buffer limit of
2,370 and misses the others. SS setup is 1.1 ps worse than release
1.3.3's at the worst end and fails at 13 ends against 5: ``write_restore``,
a new register of the hit-bit return, -18.0 ps from ``held_rank``,
``install_op[1]`` and ``credit_return`` -17.5 ps, ``res_tag[1]`` -15.7 ps
and nine more. SS hold fails by 16.5 ps at ``credit_return``, and FF hold
by 22.3 ps at ``request_key[311]``, 11.7 ps worse than release 1.3.3's
worst end. The block holds 132,123 cells against 131,618, release 1.3.3's
count and the 519 cells by which the mends grow the synthesized top. The
patch itself adds 713 cells, as the copied logic of the hit-bit and APB
registers stands beside frozen logic that other registers still use, and
the new route pads 131 more hold cells than release 1.3.3's. Against
release 1.5, run 172 is better on SS setup at the worst end, on SS hold
and on the cell count, and worse on FF hold and on the number of SS setup
ends. The ends that miss are the port paths of run record 033, which a
new route of the frozen placement moves by some picoseconds either way,
and one new path into the hit-bit return.
The top's nets over the glitch bound are 2,080 at SS and 2,092 at FF,
against 1,879 and 1,907 in release 1.3.3, most on port wires and weak
drivers.

5 Sign-off
==========

The sign-off command ran on run 172's top (run 174, with ``--record``)
and on the unchanged partition (run 173), both with the patched bench::

  SIGNOFF PASS mfc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mfc_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's setup and hold slacks are +77.7 and +15.1 ps, within the ECO's
own targets of 10 and 5 ps, the drop 1.83% on VDD and 1.94% on VSS, and
its power 339.2 mW. The equivalence and RTL checks prove the patched
netlist, the gate-level simulation runs every bench run, ``reset_cuts``
and its part ``apb_late_master`` among them, on the final netlist from
four starts, and the frozen table passes. The frozen check counts 3,657
cells added, 2,633 removed, 4,019 resized and 4,443 moved against
release 1.3.3's layout, and 17,968 nets routed again, since every wire is
new. Every project check passes through its ``-eco`` target but the
crosstalk screen. The crosstalk calibration and the leftover-net
simulation were not run on this top.

