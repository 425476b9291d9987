=============================================
026 Crosstalk on Port Paths and SRAM Hold
=============================================

.. ---------------------------------------------------------------------------
.. 026-crosstalk-ports-sram-hold.rst  port path sizing and SRAM hold margin
.. ---------------------------------------------------------------------------

Release 1.3 (runs 107 and 108) leaves the crosstalk screen's timing short
at two places: one SRAM write data pin of the partition misses FF hold
with the router's crosstalk terms by 0.2 ps, and the top misses SS setup
on 42 port paths and FF hold on 17 (run record 024). Runs 109 to 116 try
fixes on the routed layouts of release 1.3 at 4 threads. Each was taken
through the sign-off command's slack check alone (``--only slack``) and
screened with the calibrated glitch estimate (specification, section
8.4.1), so their net counts read higher than run record 024's. Area and
cells were not taken.

1 What the Terms Count
======================

The worst north input of release 1.3, ``ins_key[47]``, loses 130 ps on the
stage of its port cell, a BUFx3 that drives 205 um of wire (139 um of it
on M7 over a north partition) to its repeater in the spine. The stage was
timed again on run 108's layout with its couplings changed, at SS:

=============================================== ============ ============
Probe                                           Terms off ps Terms on ps
=============================================== ============ ============
as routed                                       104.8        235.0
every coupling of the net grounded in the SPEF  n/a          218.4
every other net's wires taken out of the layout 104.8        235.0
=============================================== ============ ============

So the router's terms follow the net's own wire and driver far more than
the neighbours that the extraction gives it, which is why double and
fourfold spacing of these wires gained nothing in run record 023. The
stage is shortest where the wire is: 88 of the 453 north strips run down
the channel between the north partitions on M3 or M5, and one of them
(``ins_key[91]``, 122 um, 16.2 fF) took 106 ps with the terms, the least
of the strips on failing paths, where those on M7 over the partitions take
up to 235 ps. The channel has room
only for the strips whose pins stand above it, since the 2.16 um margin
between the north edge and the partitions carries too few horizontal
tracks to bring the others there.

A stronger driver shortens both edges of such a wire. Resized in place on
run 108's layout, without new routes:

=============================== ====================== ======================
Change                          SS setup with terms ps FF hold with terms ps
=============================== ====================== ======================
``lkp_key[315]``, as routed     -5.0                   -14.8
its last buffer BUFx12f         +6.8                   +0.1
``ins_key[47]``, as routed      -29.0                  +10.0
its port cell BUFx6f            +33.2                  +13.9
=============================== ====================== ======================

Hold improves too, since the register's hold time falls with the sharper
edge at its data pin (31.2 ps with a 63.9 ps edge).

2 Top Runs
==========

Runs 109 to 111 rebuild the top of run 108 from its ECO stage. Run 114 is
the top on the partition of run 113, and runs 115 and 116 rebuild it from
its ECO stage.

- Run 109 gave the north port cells on paths that missed setup with the
  terms a BUFx6f in the functional ECO. Resized in place, they overlapped
  their neighbours, and the ECO route left 6 shorts on M1.
- Run 110 did this in a setup round of its own after the functional ECO,
  with the port cells legalized in the strip: 39 took BUFx6f. Rerouted,
  ``ins_key[91]``'s strip left the channel's M5 for M7 over the partition
  (122 um and 16.2 fF became 134 um and 35.3 fF), and its path went from
  -13.6 to -73.9 ps.
- Run 111 repaired setup in that round by sizing alone, with the terms and
  a higher price of period against area. The repair took its changes back,
  since it ended worse than it began when timed in full, and the layout
  equalled run 108's.
- Runs 115 and 116 size the drivers on input and output paths that miss
  with the terms: run 115 every driver of 3 fF or more to its strongest
  size, run 116 the last driver before the register to the smallest size
  of at most 1.0 kohm. The strongest cells loaded the stages ahead of them,
  and in neither run did sizing close the paths that the in-place probes
  had closed.

3 SRAM Hold at the Partition
============================

The partition's miss is ``wd_in[11]`` of one bucket SRAM, from a
``buffer_pair`` register: 49.0 ps of hold at FF on sign-off's tables and
-0.2 ps with the terms. The ECO read its hold with the terms at +4.1 ps on
its own routed extraction, 4.3 ps more than the screen reads on sign-off's
extraction. Run 112 raised the ECO's margin on the terms from 4 to 6 ps
everywhere. That cleared the miss but put 248 more hold cells into each
partition and took sign-off's setup from +64.1 to +37.0 ps. Run 113 keeps
4 ps and pads every hold end other than a flop input to 8 ps on the terms
(92 more hold cells, all on SRAM input pins), which clears the miss and
leaves sign-off's setup where it was. It is kept (specification, section
8.4).

4 Results
=========

The screen's worst slacks with the terms follow, with the failing ends of
the top, and the sign-off command's slacks, in ps. Nets over the bound are
at SS and FF by the calibrated estimate.

===== ========= ============== ========= ============== ============= ===============
Run   Level     SS setup       SS hold   FF hold        Sign-off      Nets over bound
                                                        setup / hold  SS / FF
===== ========= ============== ========= ============== ============= ===============
107   partition +4.8           +18.5     -0.2, 1 end    +64.1 / +9.2  2,176 / 1,794
112   partition +4.7           +21.3     +2.3           +37.0 / +10.6 2,192 / 1,809
113   partition +4.7           +18.5     +3.4           +64.1 / +9.2  2,193 / 1,814
108   top       -41.7, 42 ends +7.3      -14.8, 17 ends +61.8 / +14.4 2,043 / 2,062
110   top       -73.9, 20 ends -6.2      -10.4, 22 ends +61.7 / +14.4 2,061 / 2,076
111   top       -41.7, 42 ends +7.3      -14.8, 17 ends +61.8 / +14.4 2,043 / 2,062
114   top       -40.7, 19 ends +15.8     -25.8, 3 ends  +52.9 / +15.1 1,883 / 1,895
115   top       -80.7, 19 ends +15.8     -5.7, 1 end    +17.9 / +13.6 1,892 / 1,893
116   top       -45.9, 16 ends +15.8     -24.0, 3 ends  +45.8 / +15.1 1,885 / 1,894
===== ========= ============== ========= ============== ============= ===============

Run 114 is the top that the flow builds on run 113's partition. Its misses
are the same port paths as run 108's: ``res_credit`` (-40.7 ps), 14
``ins_key`` inputs over the north partitions, 4 ``lkp_key`` inputs along
the spine, and at FF ``lkp_key[322]``, ``[311]`` and ``[315]``, which miss
setup as well, so that hold padding cannot mend them.

5 Not Done
==========

The top's port paths stay short with the terms. Fixes at four causes have
now been tried (repairs with the terms, run record 023; SLVT north port
cells; port registers at the pins, run record 022; stronger drivers, this
record), and the ends that remain have too narrow a window between SS
setup and FF hold with the terms for the layout to meet both. A wider
window would need other port budgets (specification, section 8.1) or port
registers at the north edge, for which the strip has no room. Runs 109 to
116 were not taken through the whole sign-off command.
