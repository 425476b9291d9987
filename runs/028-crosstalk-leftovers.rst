===================================
028 Nets Left Over the Glitch Bound
===================================

.. ---------------------------------------------------------------------------
.. 028-crosstalk-leftovers.rst  simulated peaks of the nets over the bound
.. ---------------------------------------------------------------------------

Release 1.3.1 leaves 2,193 partition nets and 1,884 top nets over the
glitch bound of 0.30 at SS by the calibrated estimate, and 1,814 and 1,896
at FF (run record 027). ``make crosstalk-leftovers`` simulates each of them
by the deck rules of the calibration and holds the peak at every receiver
pin against that receiver's DC noise margin (specification, section
8.4.1). It ran on runs 122 and 123, a ``make signoff`` of commit b83209a
on a clean clone with an empty build folder on 8 threads. Their DEF and
GDS match release 1.3.1's checksums at both levels (``make
base-layers-check`` passed), so the nets, extraction and screen tables are
those of runs 120 and 121. Both levels ran side by side on 7 threads each.

1 Margins
=========

The margin of each receiver input is read once for each master, pin and
corner, from a slow transient sweep of 20 ns from rail to rail. The SS
pass read 184 partition and 124 top receiver pins in 30 and 22 seconds,
the FF pass 165 and 113. SRAM pins, partition pins and ports take the
floor of the small gates, 206 mV low and 239 mV high at SS and 241 and
277 mV at FF. The sweep of ``OR5x1`` input B at FF stopped early with
both gear and trapezoidal steps, which stopped the partition's FF pass
with the check's failure::

  crosstalk_spice: FAIL .../margins/FF/OR5x1_ASAP7_75t_R.B...sp failed (0): doAnalyses: TRAN:  Timestep too small; time = 1.96e-11, ...

A sweep now runs a third time with gear steps of at most 1 ps, which ran
it through, and the FF pass was started again with that change.

2 Results at SS
===============

The SS pass of both levels ran with the check of commit b83209a, at about
8.6 seconds a deck with 14 decks at a time, in 2 hours 14 minutes for the
partition and 2 hours 20 minutes for the top. One partition deck
(``_16233_``, held high) stopped with a time step too small; run again
with the retry of 0.5 ps steps it simulated, and its net stays under every
margin. The counts follow, by level and corner.

========= ====== ========= ========= ========== ============ ========
Level     Corner Over the  Simulated Under every Over a       Decks
                 bound                margin      receiver's   failed
                                                  margin
========= ====== ========= ========= ========== ============ ========
partition SS     2,193     2,193     2,176      17           0
top       SS     1,884     1,884     1,831      53           0
partition FF     1,814     1,814     1,805      9            0
top       FF     1,896     405       307        98           0
========= ====== ========= ========= ========== ============ ========

No simulated peak exceeds the screen's estimate on any net at SS. The
highest reaches 0.95 of it on the partition and 0.92 on the top, and the
median 0.59 and 0.63, so the calibrated estimate bounds every one of the
4,077 nets, as it did the calibration's 127 cases (run record 025).

The nets over a margin at SS are few, and most lie within 50 mV of it.
On the partition 6 of the 17 are install nets driven by ``SDFHx2`` key
registers into ``NOR2`` gates, 6 drive hold cells (``HB1xp67`` and
``HB2xp67``) that the hold repair put on short paths, 4 reach the D pin
of a ``buffer_pair`` register (``SDFHx1``), and one an SRAM pin. On the
top 23 of the 53 are north strips of the install and configuration
ports (``net99_strip`` and the like), whose ``BUFx3`` SLVT port cells
drive about 140 um of M7 into the repeater in the spine, the same wires on
which the top misses setup with the router's terms (run record 026). 9
reach output port cells and 3 slew buffers (``BUFx3`` SLVT), 14 reach
``OAI22x1`` SLVT gates, one an ``INVx4`` SLVT gate, and 3 a partition pin,
judged by the floor. The worst of each level follow::

  mfc_partition SS other _18112_ (AO32x1): 370.6 mV at buffer_pair[65] D (SDFHx1), margin 271.4 mV, -99.2 mV
  mfc_partition SS other _07655_ (INVx1):  338.1 mV at hold4718 A (HB1xp67),       margin 275.8 mV, -62.3 mV
  mfc_top       SS other net7389 (INVx4 SLVT):       290.0 mV at load_slew7340 A (BUFx3 SLVT),   margin 232.7 mV, -57.3 mV
  mfc_top       SS install net99_strip (BUFx3 SLVT): 328.5 mV at input99_repeater A (BUFx4), margin 276.7 mV, -51.8 mV

3 Results at FF
===============

The FF pass ran with the check of this record's commits, which also ran
the top's ``_02728_`` through (Maipo-MFC Design Review, section 4.6, F7).
The partition's pass ran to its end in 76 minutes, first 7 and then 13 decks at a time. The top's pass was stopped
after 404 of its 1,896 nets, the first in the screen's order, which puts
the highest estimates first, and ``_02728_`` was added to them. The table
of the top at FF therefore holds 405 nets, and the other 1,491 nets of the
top at FF were not simulated.

The partition has 9 nets over a margin at FF, each by less than 19 mV:
3 reach SRAM write data pins, judged by the floor, 3 reach hold cells, 2
are install nets into ``NOR2`` gates, and one reaches a ``buffer_pair``
D pin. One deck (``_15094_`` held high) stopped at its first step even
with 0.5 ps steps. A deck now runs a third time with 0.1 ps steps, which
ran it through, and its net stays under every margin.

At FF the low margins of SLVT inputs lie at about 200 to 280 mV, and
every top net over a margin at FF is over it held low. Of the top's 98,
27 reach ``OAI22x1`` SLVT gates and one an RVT one, 34 SLVT buffers
(output port cells and slew buffers among them), 8 SLVT inverters, 19
the repeaters behind the north strips, and 9 a partition pin, judged by
the floor. ``_02728_``
peaks at 245 mV against a margin of 346 mV at ``_10402_`` B1. No peak
exceeds the screen's estimate at FF either (at most 0.93 of it on the
top). The worst of each level follow::

  mfc_partition FF other _06941_ (NOR2x2):  352.4 mV at hold4742 A (HB1xp67),     margin 333.9 mV, -18.5 mV
  mfc_top       FF other net7389 (INVx4 SLVT): 415.9 mV at load_slew7340 A (BUFx3 SLVT), margin 280.2 mV, -135.6 mV
  mfc_top       FF other net5811 (BUFx5 SLVT): 339.8 mV at _08653_ B2 (OAI22x1 SLVT),   margin 242.4 mV, -97.4 mV

4 Tables
========

The table of each level and corner is kept beside this record in
``runs/028-crosstalk-leftovers/``, as written by ``make
crosstalk-leftovers`` with the check of this record's last commit to
the check, which reused the finished decks. The partition's table holds
both corners. The top's were written by a pass with ``--corner SS`` and
one with ``--corner FF`` and the 405 nets named by ``--net``, which
therefore also lists the 1,491 nets it left out as not simulated. Each row gives the net, its class
and driver, the estimate, and for the victim held low and held high the
largest peak and where it falls, the receiver with the least margin left,
its peak and margin and the rule that gave the margin, and the margin
left. The counts close each table.

5 What the Listing Does Not Judge
=================================

A peak over a receiver's DC noise margin is not yet a functional failure.
A gate passes part of the glitch on, narrowed and lowered, and a register
takes it only inside its capture window. The listing judges neither, nor
the coupling between the top's wires and the partitions' wires beneath
them, which neither level's extraction holds. It does not bound the
spread of the aggressors' crossings (Maipo-MFC Design Review, section
4.6, F6), and a net under the bound into an SLVT input whose margin lies
under the bound is in neither check (F4). The top's FF pass was not run
to its end, so 1,491 of its nets at FF have no simulated peak, and the
check fails for them as for the nets over a margin. Both stay on the
pending list with the crosstalk screen.
