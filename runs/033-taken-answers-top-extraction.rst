=======================================
033 Taken Answers and the Top's Windows
=======================================

.. ---------------------------------------------------------------------------
.. 033-taken-answers-top-extraction.rst  release 1.5 crossing and top layout
.. ---------------------------------------------------------------------------

Release 1.4 gave back the snapshot of a low-half hit-bit read whenever the
core saw the APB reset register fall three core cycles or more before the
request. A master that completes the read at the second or third edge of
``apb_clk`` after ``apb_rst_n`` falls takes the answer before the slave's
reset acts, and the next snapshot of the word reported the same hits again
(Maipo-MFC Design Review, section 4.9, A9). Release 1.5 mends the crossing
and lays the top out again. The partition is not changed.

1 Crossing
==========

The slave sets ``answer_taken`` at the edge at which ``apb_pready``,
``apb_psel`` and ``apb_penable`` are all high. The flag has no reset, so a
transfer at the edge at which the slave's reset acts still counts, and it
is cleared as the next request rises. The slave's reset drops the request
one edge after it acts, so the flag is final one edge before the request
falls, and the core reads it as a held word when it sees the fall. The
core no longer samples the APB reset (commit d55bc62). The flag is a
qualified word of the top's crossing configuration.

The bench holds twelve runs, the most that the sign-off command's design
check allows, so the new checks are a part of an existing run. The part
``apb_late_master`` of the run ``reset_cuts``
places a one-cycle ``apb_rst_n`` at each of 45 core-cycle offsets of a
low-half read of a word that holds one hit, with a master that leaves after
the first, second or third edge after the fall, and checks that the hit is
in exactly one snapshot that the master took. On release 1.4's RTL it
fails in round 71::

  BENCH FAIL: hit-bit word 1 low read with apb_rst_n falling 23 cycles after
  its setup phase, master leaving after edge 3 (round 71): entry 0x0040
  reported twice: cut read taken at edge 3 with 0x00000001, pslverr 0,
  follow-up 0x00000001

With the stop on the first failure removed, 5 of the 45 placements report
the hit twice when the master leaves after the second edge and 10 after the
third, none after the first. All pass on d55bc62. The part adds 0.8 s of
simulation. A reading of the mend that had no part in it found no fault in
the RTL and four in the new document text, fixed before release (design
review, section 4.9).

2 Top Layout
============

Release 1.4's top read worse in the crosstalk screen than release 1.3.3's.
The first layout of the mended RTL with release 1.4's scripts (run 147)
read worse again. Three causes were found in the ECO, and a fourth in the
placement.

- The router's own extraction of the routed top differs from sign-off's.
  On run 145 it read 7.8% more capacitance on the median net (17.6% at
  the 90th percentile) and moved the crosstalk terms of single ends by up
  to 108 ps either way: ``install_key[79]`` read -11.0 ps on it and
  -39.8 ps on sign-off's, a scan path -148.8 and -40.5 ps. The ECO and its
  port window round repaired on the wrong figures. The open tool, given a
  DEF of the session and the kit's rules and cut resistances, writes a
  SPEF equal to sign-off's, in 25 s. The ECO now uses it, and reads the
  constraints again on it, since the port budgets' reference otherwise
  stayed on earlier clock arrivals (7 ps at ``credit_return``).
- The port window round resized cells and routed their nets again, and
  that route moved the port paths by more than the sizes gained: run 145
  from -34.0 to -41.4 ps, run 148 from -35.3 to -50.7 ps, and run 149,
  which let every cell grow only into free sites so that the round routed
  162 nets again, from -35.3 to -48.1 ps. The round now changes only the
  threshold voltage of the combinational cells on a port end's worst
  paths, which keeps footprint and pins, so no wire moves and its timing is
  final (run 151 on): in run 151 it took the worst setup from -35.3 to
  -19.4 ps. Its balanced score spent the hold of ``credit_return`` (-18.4
  ps), so a swap now takes neither slack below its target, or below its
  own value where it missed (runs 152 and 153).
- The ECO's slew repair ran with the delay cells free, and as slew buffers
  they drove a scan input into ``u_broadcast`` 290 ps over its 1 ns
  functional bound with the terms (run 149). The delay cells are barred
  before the slew repair (run 150 on). Delay cells that the hold repairs
  of the shift ECO make of buffers on the same path stay (runs 155 and
  158, -177.9 ps on that end).
- ``credit_return``'s register stood 186 um into the spine, with 40 ps
  missing at SS setup and no window for hold. Its register and gate are now
  placed beside the pin at the east edge (run 156), where the end reads
  -11.4 ps before the ECO's second pass.

The ECO also runs its repairs twice, each routed and extracted (run 157),
because the route after a repair moved hold ends by up to 30 ps. Growing
the port cells of the ends that the round left, into free sites alone, was
tried on run 156's route and grew none (run 159), so it was not kept.

The screen's timing of each run is given in the following table, read
with the screen's own method on the open tool's extraction of the final
DEF, in ps, worst and failing ends (for runs 147 to 158; row 160 is the
screen itself). Release 1.4 and 1.3.3 are the screen's own figures.

=========== ========================================= ================ =============== ===============
Run         Change                                    SS setup         SS hold         FF hold
=========== ========================================= ================ =============== ===============
1.3.3       release                                   -16.9, 5         +1.9            -10.6, 3
145 (1.4)   release                                   -40.9, 14        -7.4, 1         -9.5, 3
147         release 1.4's scripts                     -50.5, 69        -6.8, 1         -15.2, 34
148         sign-off's extraction, round targets 8/4  -64.6, 41        -7.0, 1         -12.9, 9
149         round grows into free sites, judged       -289.8, 198      -6.6, 1         -13.8, 14
150         no delay cells in the slew repair         -39.5, 195       -5.9, 1         -13.5, 12
153         threshold voltage round                   -37.2, 56        -5.9, 1         -13.5, 11
155         constraints read on the extraction        -177.9, 41       -6.0, 1         -5.2, 17
156         credit register at its pin                -18.3, 8         -27.4, 3        -17.0, 6
157         two repair passes on 156's route          -26.7, 6         -22.7, 1        -8.0, 2
158         two repair passes on 155's route          -177.9, 48       -6.0, 1         -5.5, 11
160         release build, the screen                 -26.7, 6         -22.7, 1        -8.0, 2
=========== ========================================= ================ =============== ===============

Run 157's scripts are release 1.5's. No run reaches release 1.3.3's
figures. On run 157 the ends that miss are ``request_key[183]`` (-26.7 ps
setup), ``credit_return`` (-24.5 ps), ``install_key[340]`` (-14.7 ps) and
three more within 4 ps, and ``install_key[141]`` at SS hold (-22.7 ps).
The north strip of ``install_key[340]`` carries 41.7 fF from a BUFx3 port
cell, whose slow edge with the terms raises the register's hold time from
5.1 to 39.2 ps and takes 85 ps off the arrival; the strip has no room for a
stronger cell, and padding its hold takes the setup. The new layout also
holds more cells: 16,215 of the top's own in run 157, of which 2,640 hold
buffers, against 15,539 and 2,345 in release 1.4, because the FF hold
with the terms pads the lookup and install inputs with about three delay
cells each (1,220 and 834 of the hold cells in run 150).

3 Release 1.5
=============

Run 160 built the top with the release scripts (commit ab8fd7b) in the
build folder of run 146's partition, from an empty top folder, on 8
threads, and its DEF equals run 157's byte for byte. The sign-off command
and the project's checks read it as follows, against release 1.4 (runs
145 and 146).

=============================================== ============== ==============
Figure                                          Release 1.4    Release 1.5
=============================================== ============== ==============
sign-off, partition / top                       PASS / PASS    PASS / PASS
top setup / hold (sign-off)                     +67.2 / +13.4  +37.9 / +13.4
flat timing SS setup / SS hold / FF hold        +68 / +36 / +9 +38 / +36 / +9
screen SS setup with the terms, top             -40.9, 14 ends -26.7, 6 ends
screen SS hold with the terms, top              -7.4, 1 end    -22.7, 1 end
screen FF hold with the terms, top              -9.5, 3 ends   -8.0, 2 ends
top nets over the glitch bound, SS / FF         1,944 / 1,967  1,865 / 1,865
placed cells, top's own / block                 15,539/131,819 16,215/132,495
hold / repair buffers, top's own                2,345 / 3,595  2,640 / 3,883
register file clock lead FF / SS                19.9 to 23.9 / 6.3 to 34.2 /
                                                32.6 to 38.8   10.3 to 68.2
top power                                       339.5 mW       339.5 mW
top mutants, all / control                      30/30, 18/20   30/30, 18/20
=============================================== ============== ==============

The top's worst sign-off setup is now ``credit_return`` from its pin
(+37.9 ps without the terms), whose register is clocked from a leaf at the
east edge. The sign-off command's lines::

  PASS  crossings    6 of 6 items passed
    synchroniser/u_apb_slave.request pass 4 crossings
    qualified/u_apb_slave.request_write pass 78 crossings
  PASS  coverage     lines 99.255 % (666 of 671), branches 98.63 % (288 of 292)
  PASS  mutants      all 100 %, 30 of 30 caught; control 90 %, 18 of 20
  SIGNOFF PASS mfc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mfc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run wrote ``runs/signoff.csv`` (``--record``), so its record
check had nothing to judge. The partition's run, on the same build and the
new testbench, read mutants 26 of 30 and 19 of 20 as before. ``signoff run
--release`` passed on both levels of the build (29 and 30 items), and CI
passed on a clean clone of cd03af7 in 21 minutes. The screen reads the
partition as before (+4.7, +18.5 and +3.4 ps with the terms, 2,193 and
1,814 nets over the bound). ``make handoff`` and ``make handoff-check``,
the port cell, pin load, macro clock, spare, scan shift, four-state and
target checks, and flat timing at SS and FF in both modes pass.

``make signoff`` on a clean clone of e03d4af, whose code equals the
release's, built both levels into an empty build folder in 86 minutes on 8
threads (runs 161 and 162). Both DEFs and GDS equal the release build's,
both levels end SIGNOFF PASS (28 and 29 items, the lock check not
applicable outside the project's folder), every project check passes but
the crosstalk screen, which reads the same figures, and the target ends
with exit status 2.

4 Not run
=========

The crosstalk calibration and the simulation of the nets
over the glitch bound were not run again. The timing of runs 147 to 158
was read with the screen's method on the open tool's extraction of each
final DEF, not by the screen itself. On release 1.4's top the same reading
gives the screen's figures exactly. Runs 147 to 159 had no sign-off run.
