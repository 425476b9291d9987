====================================
032 APB Crossing Under a Lone Reset
====================================

.. ---------------------------------------------------------------------------
.. 032-apb-crossing-resets.rst  reset-cut APB accesses, release 1.4 top
.. ---------------------------------------------------------------------------

With each reset applied alone in mid-access at the ports of ``mfc_top``,
the APB crossing of release 1.3.3 answered wrongly in four cases: the
first access after an APB reset took the answer of the access that the
reset cut, an APB reset between a setup phase and its access edge wrote
the idle bus into a register, a read whose acknowledge was crossing when
``rst_n`` acted ended with data 0 and no error, and an APB reset that cut a
low-half hit-bit read lost the word's hits. All four causes lie in the top
(``mfc_apb_slave``, ``mfc_regs``, ``mfc_hit_bits``). This record mends
them, adds the runs that show them, and builds the top again as release
1.4. The partition is not changed.

1 Causes and fixes
==================

The causes and the mend are given in the Maipo-MFC Design Review, section
4.9 (A1 to A8), and the mended crossing in the Maipo-MFC Specification,
section 2.3. In short:

- The slave raised a new request as soon as it saw the acknowledge low,
  while the core was still finishing the cut access. A busy level from the
  core now holds the request until the core is idle.
- The request words followed the bus at every edge. They are now loaded
  from the setup phase's port registers, held, and the request rises one
  edge later.
- The core reset cleared the response words with the acknowledge. They now
  have no reset, they are loaded one edge before the acknowledge, and a
  raised acknowledge is kept through the reset while the request is high.
  The slave ends an access on a core reset only once two of its edges have
  seen it, so that an answer raised one core cycle after the reset is
  always seen first.
- The snapshot cleared the word before the answer was delivered. The core
  now samples the slave's reset register, takes an answer as discarded
  when it saw that reset three core cycles or more before the request
  fell, and gives the snapshot back through the hit-bit write port. The
  return takes one lookup slot, so it is written within the pipeline's
  depth, and the slave drops the request only when its port registers show
  that the master took ``apb_pready``.

The first mend (011d6e1) was read cycle by cycle in a reading that had no
part in it, which found A5 to A7 and showed each in a bench of its own.
The testbench's new runs then found A8, a master pulled off the bus by its
reset in the cycles before the slave's own reset acts. Both were fixed
(3d0d346, fa0cf8a) before the layout that is signed off.

2 Testbench
===========

The new run ``reset_cuts`` has four parts, each of which fails on the RTL
of release 1.3.3, as the following table gives, and passes on the mended
RTL.

================= ====== =======================================================
Part              Rounds First failure on release 1.3.3
================= ====== =======================================================
apb_cut_setup     24     round 0, a mask word read back as the idle bus's data
apb_cut_access    330    round 140, a cut low-half read's hits lost; from round
                         227 the first access after the reset takes the cut
                         ``ENABLE`` write's answer
apb_cut_hits      21     round 0, hits of the cut snapshot lost
core_cut_access   60     round 18, a ``CONFIG`` read ended with data 0 and no
                         error
================= ====== =======================================================

On the first mend, ``core_cut_access`` failed on A5 (a mask write
performed and ended with ``apb_pslverr``), and ``apb_cut_access`` and
``apb_cut_hits`` failed on A8 at offsets 23 to 34 and 23 to 25. The run
adds 11.6 s of simulation with the project's simulator. Every existing run
passes on the mended RTL at both levels.

3 Layout
========

The partition's netlist, DEF and GDS equal release 1.3.3's (runs 140 and
146). The top was rebuilt from synthesis, as its RTL changed. Run 141
built the first mend and run 142 was stopped when A5 to A7 changed the
RTL. Run 143, on 3d0d346, met sign-off's slack but failed its slew check
on two hold cells (``HB1xp67``) that the ECO left driving the hit-bit
write address to both register files, 0.335 ns against 0.32 ns at SS. The
ECO now repairs slew after its hold repairs (31afd42), and run 144 passed
the slack and electrical checks. Run 145, on fa0cf8a with that ECO, is
release 1.4's top.

The ECO's own log reads the worst SS setup and hold, in ps, on its routed
extraction with the router's crosstalk terms on, before its repairs and
after the port window round.

=================================== =============== ===============
Run                                 ECO before      ECO after
=================================== =============== ===============
release 1.3.2                       -32.8 / -91.9   -35.0 / -20.3
run 141                             +10.5 / -91.3   -17.4 / -13.9
run 143                             -70.0 / -112.3  -92.2 / -13.4
run 145                             -34.1 / -93.5   -41.4 / -8.4
=================================== =============== ===============

The layout moves with the netlist. In run 145 the round took the ECO's
setup from -34.0 to -41.4 ps, as the reroute after it moved more than its
sizing gained (Maipo-MFC Design Review, section 4.8, H2).

4 Release 1.4
=============

The sign-off command and the project's checks read release 1.4 as follows,
against release 1.3.3 (runs 137 and 138).

=============================================== ============== ==============
Figure                                          Release 1.3.3  Release 1.4
=============================================== ============== ==============
sign-off, partition / top                       PASS / PASS    PASS / PASS
top setup / hold (sign-off)                     +72.6 / +15.1  +67.2 / +13.4
flat timing SS setup / SS hold / FF hold        +73 / +36 / +9 +68 / +36 / +9
screen SS setup with the terms, top             -16.9, 5 ends  -40.9, 14 ends
screen SS hold with the terms, top              +1.9           -7.4, 2 ends
screen FF hold with the terms, top              -10.6, 3 ends  -9.5, 3 ends
top nets over the glitch bound, SS / FF         1,879 / 1,907  1,944 / 1,967
placed cells, top's own / block                 14,819/131,099 15,539/131,819
hold / repair buffers, top's own                2,101 / 3,542  2,345 / 3,595
top power                                       339.9 mW       339.5 mW
partition mutants caught                        26 of 30       26 of 30
=============================================== ============== ==============

The sign-off command's lines for the new checks read as follows, the
top's first, then the partition's::

  PASS  crossings    6 of 6 items passed
    synchroniser/u_apb_slave.request pass 5 crossings
    qualified/u_apb_slave.request_write pass 76 crossings
  PASS  bench        16 of 16 items passed
  PASS  coverage     lines 99.253 % (664 of 669), branches 98.616 % (285 of 289)
  PASS  mutants      all 100 %, 30 of 30 caught; control 90 %, 18 of 20
  SIGNOFF PASS mfc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  mutants      all 86.667 %, 26 of 30 caught; control 95 %, 19 of 20
  SIGNOFF PASS mfc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5 Not run
=========

No ``make signoff`` ran on a clean clone of release 1.4. ``signoff run
--release`` passed on both levels of the build (29 and 30 items). The top's base layers were built once. The
crosstalk calibration and the simulation of the nets over the glitch bound
were not run on release 1.4, and the partition's screen was not run again
on its unchanged layout. The reading of section 4.9 ran no gate-level
simulation and no crossing tool, and no simulation models metastability.

An earlier top run on the same layout failed its crossing check, since the
APB reset register was listed by its net's name (fixed in 088d69b), and a
second one failed its levels and record checks because it ran while the
partition's run had emptied its folder, so the partitions' power was
counted as zero. The partition's mutant check first read 25 of 30 with the
mended crossing, which moved the bench's timing, and 26 once the
testbench read back every configuration word of partition 0.
