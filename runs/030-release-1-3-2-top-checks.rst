=============================================
030 Release 1.3.2: The Top's Remaining Checks
=============================================

.. ---------------------------------------------------------------------------
.. 030-release-1-3-2-top-checks.rst  release run, listing and calibration
.. ---------------------------------------------------------------------------

Run record 029 left three checks of release 1.3.2's top not run or not
finished: ``signoff run --release``, the listing of the nets over the
glitch bound (``make crosstalk-leftovers``) and the calibration of the
crosstalk screen (``make crosstalk-calibrate``). This record runs them. It
builds no layout and adds no run to the run table.

The release run uses the build of runs 130 and 131 (release 1.3.2's
``make signoff`` of commit da4a58d). The listing and the calibration use
the build of run 127, whose DEF and GDS equal release 1.3.2's at both
levels (partition ``226446302cc7...`` and ``333ccc6a6e25...``, top
``c67ad454a952...`` and ``41e8533cf9da...``) and whose sign-off
extractions equal the release run's but for their date lines.

1 The Top's Release Run
=======================

``signoff run signoff/mfc_top.toml --release``, with its own output
folder, ran alone on the build of runs 130 and 131, with no other sign-off
run on that build, in 29 minutes. It ends ``SIGNOFF PASS mfc_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults``, with the
figures of run 131 (setup +56.5 ps, hold +15.1 ps, 15,178 timed ends,
power 339.9 mW with the partitions'). The routing, levels and record
checks that failed in run record 029, when the run shared the build with
``make signoff``'s own runs, pass::

  PASS  routing      6 of 6 items passed, 522 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3.2 thus has ``signoff run --release`` passing at both levels
(the partition's from run record 029).

2 The Top's Listing
===================

The listing of run record 029 was resumed on the same decks and ran to
its end on 10 threads: 3,777 cases simulated (1,873 nets at SS and 1,904
at FF, 2,002 distinct nets), 3,602 under every receiver margin, 175 over
one (120 distinct nets), and no deck failed. The check fails, as it must
while any net exceeds a margin. The table below gives the figures by
corner.

=============================================== ============ ============
Figure                                          SS           FF
=============================================== ============ ============
nets over the bound                             1,872        1,903
nets under the bound over a receiver's margin   1            1
nets simulated                                  1,873        1,904
over a receiver's margin                        59           116
of which held against a partition pin's floor   4            15
within 20 mV of the margin                      35           45
beyond 100 mV                                   0            3
worst                                           -78.8 mV     -154.6 mV
largest peak against the estimate               0.92         0.98
median peak against the estimate                0.63         0.65
largest spread of the aggressors' crossings     10.0 ps      10.0 ps
=============================================== ============ ============

The net under the bound, ``net8305`` (an RVT ``BUFx2`` driver, estimates
182.2 mV at SS and 205.1 mV at FF), stays under its margins at both
corners. The worst net at both corners is ``net7389`` into an SLVT
``BUFx3`` (``load_slew7340``), 154.6 mV over its margin at FF.
``net7969`` into the SLVT ``BUFx3`` ``load_slew6232`` and ``net908`` into
the SLVT output cell ``output908`` follow at 125.0 and 112.1 mV. Against release
1.3.1 (53 and 118 nets over a margin, worst 57 and 136 mV, run records
028 and 029) the count at SS grew by 6 and at FF fell by 2, and the worst
net at FF is 19 mV further over. No peak exceeds the screen's estimate,
so the calibrated estimate still bounds every simulated net of the top.

The table is ``runs/030-release-1-3-2-top-checks/mfc_top.tsv``, as
written by ``make crosstalk-leftovers``, both corners, with the counts and
the lists of nets over a margin at its end. It replaces the partial SS
table of run record 029.

3 Calibration of the Top
========================

``make crosstalk-calibrate`` ran on both levels on 8 threads with the
sweep rule below. The glitch part simulated 70 cases on the top, the
three worst nets of each class at SS and FF (36 nets at SS and 34 at FF
with both held levels), and 57 on the partition: every peak lies under
the calibrated estimate, at most 0.89 of it on the top (``net7389`` at SS)
and 0.996 on the partition (``clknet_2_2__f_clk`` at FF), with medians of
0.69 and 0.70. The top's highest peaks are 401 mV against an estimate of
584 mV (``net908``, FF) and 328 mV against 446 mV (``net99_strip``, SS).
Against the driver-only estimate, 10 top cases and 9 partition cases read
higher, up to 1.76 times it (``net934`` at SS, an output port's net), so
the wire's term of the calibrated estimate is still needed.

The delay part compares the router's crosstalk terms with simulation on
the stage that the terms change most of the two worst setup paths at SS
and the two worst hold paths at FF. Its first run, with the sweep of
aggressors from 80 ps before to 100 ps after the stage's quiet output
crossing (110 ps after the refining step), gave for the top's worst setup
stage, ``input321`` driving ``net321_strip`` to ``install_key[333]``, a
change of 162.4 ps at the sweep's last step, still growing by 0.6 to 0.7
ps for each ps of offset. The sweep had not found the worst, and the
check still passed. The specification (section 8.4.1) now carries the
sweep on in 20 ps steps to 300 ps while the last step is the worst, marks
the steps whose receiver pin is pulled back across mid-supply after its
first crossing, and fails a stage whose worst 20 ps step still lies at an
end of its sweep, as undecided. ``make crosstalk-calibrate-sweep-bad`` ends the partition's
sweep at 20 ps, before the peak of its worst setup stage at +50 ps, and
the check failed as it must (section 6).

With the rule the top's stage reads::

  crosstalk_spice: NOTE mfc_top SS setup u_install_seq.install_key[333]$_DFF_P_/D: aggressors at
    +80, +100, +120, +140, +160, +180, +200, +220, +240, +260, +280, +290, +300 ps pull
    net321_strip back across mid-supply at input321_repeater:A after its first crossing
  crosstalk_spice: FAIL mfc_top SS setup u_install_seq.install_key[333]$_DFF_P_/D: the worst change
    lies at the late end of the sweep (-80 to +300 ps), undecided, 13 steps from +80 to +300 ps
    pulled back across

(lines folded here). The sweep reads 63.8 ps at -80 ps, 102.7 at 0, 130.7
at +60, 142.6 at +80 and 316.2 at +300.

From +80 ps on, the opposite switching of the aggressors pulls
``net321_strip`` back across mid-supply at ``input321_repeater`` after
the victim has crossed, and the last crossing follows the aggressors to
the sweep's end, so no delay bounds the stage. The +300 ps deck, run
again with its waveforms written, shows why. The net's far end rises
slowly behind its resistive wire and stands at 567 mV, 63 mV under the
rail, 300 ps after the stage's input switched. The aggressors then pull
it down by 276 mV to 291 mV, under mid-supply (315 mV). Held at the
rail, as the listing holds it, the same net peaks at 306.2 mV against a
margin of 276.7 mV (section 2), so it is over its receiver's margin
either way.

Up to +60 ps, before any pull back, the change reads up to 130.7 ps
against the router's 119.9 ps, so the screen's setup slack of that end,
-29.7 ps with the terms (the calibration's own listing of the worst ends,
below), is at least 10.8 ps too good::

  crosstalk_spice: NOTE mfc_top SS func setup u_install_seq.install_key[333]$_DFF_P_/D -29.7 ps with the terms on

On the hold side the router's terms remain the larger: -21.0 and -21.6
ps against -6.1 and -5.5 ps simulated at the two ``lkp_key`` ends, so the
screen's FF hold misses at these ends are overstated by about 15 ps each.
The second setup stage, ``remap6936`` to ``credit_return``, moves 0.0 ps
at every step against 46.4 ps by the router. Its net, ``_06627_``, holds
0.56 fF in the sign-off extraction, of which 0.10 fF couples to other
nets, so the deck's aggressors have almost nothing to act on. The router
puts 44.6 ps of the term on that net's wire (the calibration's path report,
excerpt below), a net whose own delay is well under a picosecond. Timed
again on the same build in the screen's wire-only state, which leaves out
the terms that have no basis in the wires (among them the effects of a
gate's other inputs, which the deck does not model), the wire still takes
44.6 ps and the end reads -28.7 ps, so the wire-based part of the terms
gives it. Why it does on this net was not traced. In the same state
``install_key[333]`` reads -9.7 ps. The end is the screen's worst at SS,
-35.5 ps, and would meet setup without that stage's change::

  15.0    0.8 1224.9 v input854/A (BUFx4_ASAP7_75t_R)
  ...
  24.4    9.9 1415.7 v remap6936/A (AND2x4_ASAP7_75t_SL)
  11.0   24.3 1440.1 v remap6936/Y (AND2x4_ASAP7_75t_SL)
  11.0   44.6 1484.7 v u_result_port.credit_return$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                -35.5   slack (VIOLATED)

The partition's layout is release 1.3.1's. Its four stages read less
change in simulation than the router gives them, by 3.9 to 50.5 ps. Its
worst setup stage, ``g_key[11].key_word[17]`` to ``bucket1[7]`` at SS,
peaks at +50 ps with 78.8 ps against the router's 129.3 ps: at that step
the aggressors pull ``_05649_`` back across mid-supply at ``_36216_`` B
just after its crossing, and at +60 ps they come after it and change
nothing (-0.1 ps). The peak between the two steps was not resolved,
since the refining steps lie 10 ps either side of the worst step. Even
at 0.9 ps for each ps, the steepest slope of any pulled-back step, it
would stay under the router's 129.3 ps. The partition's delay part
passes.

Both tables of each level are beside this record, as written by ``make
crosstalk-calibrate``: ``mfc_partition.glitch.tsv``,
``mfc_partition.delay.tsv``, ``mfc_top.glitch.tsv`` and
``mfc_top.delay.tsv``. The sweep column marks with ``r`` each step whose
receiver was pulled back across.

4 Clock Insertion Delays
========================

The insertion delays at zero input slew were read from the Liberty views
of release 1.3.2's hand-off set, built by ``make handoff`` on the build
of runs 128 and 129 (run record 029, section 6). They equal release
1.3.1's (run 126) to the picosecond, and the integration notes (section
4) now name release 1.3.2.

========================= ============= ==============
Clock pin                 SS            FF
========================= ============= ==============
``mfc_partition`` ``clk`` 193 to 335 ps 109 to 180 ps
``mfc_top`` ``clk``       379 to 554 ps 220 to 309 ps
``mfc_top`` ``apb_clk``   96 to 104 ps  62 to 68 ps
========================= ============= ==============

5 What Changes in the Open List
===============================

- Release 1.3.2's top has a passing ``--release`` run.
- The top's listing is complete: 59 nets at SS and 116 at FF exceed a
  receiver's margin.
- The top's delay calibration fails as undecided on ``install_key[333]``
  at SS, whose slowly settling wire is pulled back across mid-supply at
  its receiver. The screen's setup figure at that end understates the
  miss by at least 10.8 ps. This stands on the pending list with the
  screen.
- The integration notes give the clock insertion delays, drops, base
  layers and sign-off status of release 1.3.2.

6 Commands and Times
====================

======================================================== ========= =================
Command                                                  Minutes   Result
======================================================== ========= =================
``signoff run signoff/mfc_top.toml --release``           29        SIGNOFF PASS
``make crosstalk-leftovers LEFTOVERS_LEVELS=mfc_top``     112       FAIL, 175 over
``make crosstalk-calibrate``                             18        FAIL, top delay
``make crosstalk-calibrate-sweep-bad``                   4         failed as it must
======================================================== ========= =================

The listing's time counts its resumed part alone, and its first part ran
in run record 029. The calibration and the bad case were run once with the
first form of the sweep rule, which also failed a stage for any step that
was pulled back across, and again with the rule of the specification. The
tables are those of the second run, whose sweeps equal the first run's
step for step.
