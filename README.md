# Maipo-MFC

Maipo-MFC is the wildcard megaflow lookup cache of a 400 GbE NIC, one per
port. It takes one 384-bit lookup key per cycle at 1.0 GHz, masks and
hashes it in sixteen subtables spread over four identical hardened
partitions, probes a metadata filter, an L2 and an L3 filter and a bucket
pair in each, and returns the best-ranked 14-bit entry index 13 cycles
later. It holds 16,384 entries in 66 SRAM macros on ASAP7 (the buckets
rebanked onto 256x64 pairs after the 256x128 shape was withdrawn), and is
built at two levels: `mfc_partition`, placed four times, and `mfc_top`.

![Routed top: four partitions (dark blue) in two rows facing the spine, bucket SRAMs red, L2 and L3 filter SRAMs violet, partition cells green, the top's own cells amber along the spine, hit-bit register files cyan at its east end, the north port cells in a thin strip at the top edge; supply mesh, routing and fill not drawn](doc/images/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
notes for chip integration are in [doc/integration.rst](doc/integration.rst).
[doc/design_review.rst](doc/design_review.rst) holds the reviews of the
plan and of later architecture changes, and [runs/index.rst](runs/index.rst)
lists every build run, with a record of each run that decided something.
The partition is drawn in [doc/images/partition.png](doc/images/partition.png).

## Status

Release 1.4 is commit a329b5b. It mends the APB crossing of the top for a
reset of one domain that cuts an access (Maipo-MFC Specification, section
2.3, and Maipo-MFC Design Review, section 4.9), which changes the top's
RTL after its freeze, so the top was laid out again from synthesis with
the scripts of release 1.3.3 and one more step in its ECO, a slew repair
after the hold repairs (run record 032). The partition is not changed: its
netlist, DEF and GDS equal release 1.3.3's. The testbench gains the run
`reset_cuts`, whose four parts fail on release 1.3.3 and pass on 1.4, and
two checks that a surviving partition mutant asked for.

Every figure below comes from one build folder on this machine that began
empty: the partition built by make (runs 140 and 146, equal), the top by
`make route-top` from synthesis at commit 31afd42 (run 145), whose RTL,
design files and layout scripts equal release 1.4's, and the sign-off
command and the project's checks on both levels at release 1.4, followed
by `signoff run --release` on each level of the same build, unless a
figure names another run. A `make signoff` from a clean clone was not run
on release 1.4. Later commits change only documents, records, the layout
picture and the wording of one crossing reason in the top's sign-off
configuration, which changes no check.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mfc_partition` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| `mfc_top` | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |

In the same build every project check passes but the crosstalk screen: the
target check, scan shift through every chain, the four-state simulation,
the port cell, pin load, macro clock and spare checks, flat timing of both
levels at SS and FF in both modes, and `make handoff` with `make
handoff-check`. The crosstalk screen fails at the top, on timing with the
router's crosstalk terms and on the glitch bound, and stands on the pending
list (below); the partition's screen is release 1.3.3's, on the same
layout, and was not run again. The base layers of release 1.4 are recorded
in `designs/base_layers.sha256` from this one build; a second build to
confirm them was not made. CI (`.ci/run`) passed with an empty HOME on a clean clone of a329b5b, which holds
release 1.4's last code change, in 24 minutes while the top's sign-off
shared the machine, and on e4de68f in 18 minutes.

Crosstalk is judged by the project's own screen (`make crosstalk`,
specification section 8.4), since sign-off has no crosstalk term. The
screen times each level with the router's own crosstalk estimate and
bounds a glitch estimate, calibrated against circuit simulation, from the
sign-off extraction (section 8.4.1). Every net that stays over the bound
is simulated against the DC noise margins of its receivers (`make
crosstalk-leftovers`). The screen does not see the coupling between the
top's wires and the partitions' wires beneath them, since each level is
extracted with the other as an abstract, and the router's crosstalk terms
follow each net's own wire and driver far more than the neighbours that
the extraction gives it (run record 026).

Releases 1.0 (cd4b476), 1.1 (29fa7b3), 1.2 (9ee44dc), 1.3 (8d309f8),
1.3.1 (0fdcf35), 1.3.2 (da4a58d) and 1.3.3 (511bbe4) stay buildable from
their commits. Release 1.4 is the base for later changes in metal alone.
No ECO patch or metal-only script was written on release 1.3.3, so none
is left behind by the new layout. The figures of releases 1.2 to 1.4
compare as follows, with the nets over the bound by the estimate that each
release's screen used.

| Figure | 1.2 | 1.3 | 1.3.1 | 1.3.2 | 1.3.3 | 1.4 | Goal |
| --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off, both levels | PASS | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, with the crosstalk screen passing |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, partition | -121.2 / -49.8 / -33.4 ps | +4.8 / +18.5 / -0.2 ps (1 end) | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps (1.3.3's, same layout) | at least 0 |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, top (worst of both modes) | -257.5 / -64.7 / -65.8 ps | -41.7 (42 ends) / +7.3 / -14.8 ps (17 ends) | -40.7 (19 ends) / +15.8 / -25.8 ps (3 ends) | -35.5 (18 ends) / +8.3 / -26.1 ps (4 ends) | -16.9 (5 ends) / +1.9 / -10.6 ps (3 ends) | -40.9 (14 ends) / -7.4 (2 ends) / -9.5 ps (3 ends) | at least 0 |
| nets over the glitch bound, SS / FF, partition and top | 1,462 / 989 and 2,915 / 2,424 | 1,871 / 1,264 and 1,548 / 1,283 (2,176 / 1,794 and 2,043 / 2,062 calibrated) | 2,193 / 1,814 and 1,884 / 1,896 (calibrated) | 2,193 / 1,814 and 1,872 / 1,903 (calibrated) | 2,193 / 1,814 and 1,879 / 1,907 (calibrated) | 2,193 / 1,814 (1.3.3's) and 1,944 / 1,967 (calibrated) | none, any left listed with its simulated peak |
| placed cells, block (`make cell-count`) | 123,028 | 131,724 | 131,386 | 131,099 | 131,099 | 131,819 | at most 130,000 |
| hold buffers, partition / top's own | 506 / 681 | 1,654 / 3,059 | 1,746 / 2,388 | 1,746 / 2,101 | 1,746 / 2,101 | 1,746 / 2,345 | at most 2,460 / 2,370 |
| repair buffers, top's own | 2,852 | 3,686 | 3,542 | 3,542 | 3,542 | 3,595 | at most 4,270 |
| partition port cells from their pins | 17 beyond 50 um | at most 2.30 um | at most 2.30 um | at most 2.30 um | at most 2.30 um | at most 2.30 um | at most 10 um |
| partition input pin load (timing views) | up to 32.8 fF | at most 1.68 fF | at most 1.68 fF | at most 1.68 fF | at most 1.68 fF | at most 1.68 fF | none above 10 fF |
| top port cells from their pins | up to 4.8 um | up to 4.79 um | up to 4.79 um | up to 4.79 um | up to 4.79 um | up to 4.79 um | at most 10 um |
| spares, partition / top's own | 2.46% / 2.56% | 2.34% / 1.92% | 2.34% / 2.01% | 2.34% / 2.05% | 2.34% / 2.05% | 2.34% / 1.74% | 1.5 to 3% |
| SRAM clock lead, FF / SS | 16.3 to 42.6 / 35.7 to 100.0 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | within 5 to 60 / 30 to 120 ps |
| register file clock lead, FF / SS | 21.6 to 24.3 / 54.5 to 57.0 ps | 28.3 to 30.1 / 53.8 to 55.8 ps | 15.1 to 16.6 / 38.9 to 40.3 ps | 14.9 to 16.3 / 38.8 to 40.2 ps | 14.9 to 16.3 / 38.8 to 40.2 ps | 19.9 to 23.9 / 32.6 to 38.8 ps | within 5 to 50 / 10 to 90 ps |
| top's share of the partition's paths, in / out | 0.589 / 0.487 ns | 0.362 / 0.565 ns | 0.368 / 0.434 ns | 0.368 / 0.411 ns | 0.368 / 0.411 ns | 0.324 / 0.550 ns | at most 0.600 ns each |
| partition port skew | 19.7 ps | 38.6 ps | 38.6 ps | 38.6 ps | 38.6 ps | 38.6 ps | at most 50 ps |
| flat timing, SS setup / SS hold / FF hold | +60 / +7 / +7 ps | +62 / +36 / +9 ps | +53 / +36 / +9 ps | +56 / +36 / +9 ps | +73 / +36 / +9 ps | +68 / +36 / +9 ps | pass |
| partition setup / hold (sign-off) | +66.0 / +6.7 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | pass |
| top setup / hold (sign-off) | +59.6 / +6.6 ps | +61.8 / +14.4 ps | +52.9 / +15.1 ps | +56.5 / +15.1 ps | +72.6 / +15.1 ps | +67.2 / +13.4 ps | pass |
| top SLVT share | n/a | 26.9% | 27.0% | 27.0% | 27.0% | 27.0% | at most 28% |
| base layers | 1.2 checksums | equal from two builds, recorded | equal from two builds, recorded | equal from two builds, recorded | equal from two builds, recorded | recorded from one build | equal checksums |

**Closed**

- Full-size RTL, reference model and testbench at both levels: every bench
  run passes, coverage at the top 99.3% of lines and 98.6% of branches, mutants 26 of 30 caught at the partition
  (19 of 20 in control logic) and 30 of 30 (18 of 20 in control logic) at the top.
- APB crossing under a reset of one domain (Interface and Register
  Reference, section 5, and Maipo-MFC Specification, section 2.3): after
  an APB reset the first access gets its own answer, an APB reset between
  a setup phase and its access edge writes nothing but the access as set
  up, a read whose answer is crossing when `rst_n` acts ends with its
  value or with `apb_pslverr` and data 0, and the hits of a low-half read
  whose answer an APB reset discards are reported by the next snapshot of
  the word. The run `reset_cuts` places each reset alone at every core
  cycle of each kind of access and fails on release 1.3.3 in each case
  (run record 032). The sign-off configuration's reason for the qualified
  APB words names what holds each word and what each reset does, and the
  crossing check passes on the mended RTL.
- Both levels routed to GDS by make from committed files, and signed off
  (tables above).
- Crosstalk repairs: the route stages of both levels repair setup and hold
  with the router's crosstalk terms on, and pad hold to 4 ps on the terms
  (8 ps at the partition's SRAM inputs) before the routed margin on
  sign-off's own timing; a drive floor of 7.5 kOhm at SS on nets over
  30 um or 10 fF; double spacing on the top's key broadcast; SLVT north
  port cells; at the top, a round after the functional ECO's route that
  sizes the input port paths for SS setup and FF hold together
  (specification section 8.4, run records 023, 026 and 031).
- The partition meets setup and hold with the crosstalk terms at SS and FF
  in both modes (run record 027).
- Hold buffers: the partition's are 1,746 (at most 2,460) and the top's
  2,345 (at most 2,370), since the top's functional ECO removes the hold
  cells of earlier repairs that the routed layout no longer needs (run
  record 029); the top's repair buffers are 3,595 (at most 4,270).
- The screen counts its failures by cause (run record 020), and its glitch
  estimate was calibrated against ngspice on the layouts of release 1.2
  and again on release 1.3.2, and bounds every simulated case (run
  records 025, 028 to 030). Every
  net of release 1.3.2 over the bound, at SS and FF on both levels, was
  simulated against its receivers' margins, none above its estimate (run
  records 028 to 030). The listing also takes the nets under the bound
  whose estimate exceeds a receiver's margin, and fails a case whose
  aggressors stay more than 10 ps apart after three runs of its deck.
- Partition port cells within 10 um of their pins and no input of the
  partition's timing views above 10 fF (specification section 7.4, run
  record 021, `make port-cells`, `make pin-loads`).
- Spare cells, top port cells, SRAM and register file clock leads,
  reproducible base, boundary, hash, IR drop and hand-off held at the
  bounds of release 1.2, at the figures above. The clock insertion delays
  in the integration notes are release 1.4's, read from its hand-off set
  (`make handoff` and `make handoff-check` on the build of runs 145 and
  146).
- Independent readings of the changes up to release 1.4: Maipo-MFC
  Design Review, sections 4.3 to 4.9 (findings D1 to D10, F1 to F9, G1
  to G10, H1 to H14 and A1 to A8). Every finding of sections 4.6 and 4.9
  is fixed. Of section 4.7, G5 and G10 stay open, and of section 4.8 the
  ten findings that change the layout (below).
- `runs/signoff.csv` holds release 1.4's figures, written by the sign-off
  command (run record 032).
- The interface reference and the specification give the order of the
  ready signals after the sweep, each reset's latency, the `STATUS`
  intervals, the completion edges as sampled, every rejection at
  acceptance, when a returned credit counts, that the install payload is
  sampled only at a transfer, and the heaviest signature row of the hash
  matrix's first draw (47 taps).

**Open and known weaknesses**

- Crosstalk timing at the top is not closed, and release 1.4's layout
  reads worse than release 1.3.3's. With the router's crosstalk terms the
  top misses SS setup by up to 40.9 ps at 14 ends (`ins_key[79]` at
  -40.9 ps, a scan path into `u_broadcast` at -40.5 ps, `credit_return`
  at -17.1 ps, `response_rdata[29]` from the install sequencer at
  -16.0 ps, other `ins_key`, `lkp_key` and `res_*` ends), SS hold by up
  to 7.4 ps at 2 ends (`credit_return`) and FF hold by up to 9.5 ps at 3
  (`lkp_key[154]`, `credit_return`, `ins_key[211]`), where release 1.3.3
  gave -16.9 ps at 5 ends, +1.9 ps and -10.6 ps at 3. The new top netlist
  was placed afresh, and the ECO's port window round, which took release
  1.3.3 from 18 ends to 5, took this layout's ECO from -34.0 to -41.4 ps
  on its own extraction: the reroute after the round moves more than the
  sizing gains (Maipo-MFC Design Review, section 4.8, H2, open). Fixes at
  five causes were tried before (run records 022, 023, 026 and 031), and
  the best figures stay release 1.3.3's. The `credit_return` and
  `lkp_key` registers stand far from their pins and need their first
  registers at the pins.
- Nets over the glitch bound remain: 2,193 partition nets at SS and 1,814
  at FF (release 1.3.3's partition, which release 1.4 keeps), and 1,944 and 1,967
  top nets (release 1.4; 1,879 and 1,907 in release 1.3.3). Simulated against their receivers' DC
  noise margins, 17 partition nets exceed a margin at SS and 9 at FF (by
  up to 99 and 19 mV). On the top, all 3,777 cases of release 1.3.2 over
  the bound or over a receiver's margin were simulated (1,873 at SS and
  1,904 at FF, 2,002 distinct nets). 59 exceed a margin at SS and 116 at
  FF, 120 distinct nets, by up to 79 and 155 mV (`net7389` into an SLVT
  `BUFx3`), against 53 and 118 in release 1.3.1 (run records 028 to 030).
  The listing was not run again on releases 1.3.3 and 1.4, whose tops
  were changed and laid out again.
  No simulated peak exceeds the screen's estimate (at most 0.98 of it). The drive
  floor barely touches these nets, since their drivers mostly meet it
  already (Maipo-MFC Design Review, section 4.5, D2), and cells added after
  it escape it (D8). The copy of the broadcast registers for each pair of
  partitions was weighed and not made, since it changes the frozen RTL.
  The miss stands on the pending list (`tb/pending`).
- The screen's calibration (`make crosstalk-calibrate`) fails on the top
  of release 1.3.2 (run record 030), and was not run on releases 1.3.3 and
  1.4. Its glitch cases all lie under the
  estimate on both levels, but on the top's worst setup stage,
  `input321` to `install_key[333]` at SS, the aggressors pull
  `net321_strip` back across mid-supply at its receiver at every step
  from 80 ps after its crossing to the sweep's end at 300 ps, so no delay
  bounds the stage and the check calls it undecided. The net's far end
  settles slowly (still 63 mV under the rail 300 ps after the stage's
  input switched), and the aggressors' dip of 276 mV takes it
  across. Before that step simulation reads up to 130.7 ps against the
  router's 119.9 ps, so the screen's -29.7 ps at that end is at least
  10.8 ps too good. The net is also one of the listed nets over a
  receiver's margin (306 mV against 277 mV at SS, held at the rail). On
  the other seven stages of both levels the router's terms give more
  change than simulation, by 3.9 to 50.5 ps, and at the top's two
  `lkp_key` hold ends by about 15 ps. The sweep refines a cliff beside
  its worst step at 10 ps only, a glitch that crosses mid-supply before
  the victim's own edge would be marked as a pull-back (Maipo-MFC Design
  Review, section 4.7, G5 and G10). The top's worst SS setup end,
  `credit_return` at -35.5 ps, carries 44.6 ps of the router's terms on a
  last net of 0.56 fF with 0.10 fF of coupling, which simulation does not
  move at all. The wire-based part of the terms gives it, since the wire
  keeps it with the fitted terms off; why it does on this net was not
  traced, and the terms stay the screen's delay rule (run record 030).
- Placed cells are 131,819 against 130,000 (131,099 in release 1.3.3):
  the top's own cells grew from 14,819 to 15,539 in its new layout, and the repairs that see
  crosstalk pad and rebuffer the input port paths (`request_key`,
  `install_key`) and the key broadcast. The crosstalk targets were pursued
  at their causes first, the hold trim took 287 cells, and the same trim
  would take 124 more from the four partitions (run record 029); the cell
  target is the one listed as missed.
- Both ECO stages end with the crosstalk terms on in their own reports
  (D4), the flow's terms leave four parts of the router's estimate off
  that the screen keeps on (D6), and the spacing rule is lost on nets that
  later repairs split (D9).
- The partition's mutant check passes with 26 of 30, the least it accepts.
  It fell to 25 when the mended crossing moved the bench's timing, and a
  read-back of every configuration word of partition 0 brought it back.
  Of the survivors, the inverted bit of an L3 index register moves each
  entry's bit within its filter word for every access alike and is not
  seen at the ports, and the flush mutants change only which cycles clear
  a word that is cleared anyway.
- The APB crossing rests on two stated conditions (specification section
  2.3, integration notes sections 5 and 7): `apb_clk` at no more than a
  quarter of `clk`, since the core tells a discarded answer from a
  delivered one by the order in which it sees the APB reset and the
  request fall, and a master that `apb_rst_n` resets leaving its access
  before the second `apb_clk` edge after the pin falls, or a low-half
  read that it still completes may report its hits again. A master that
  leaves an access without a reset holds the slave until `apb_rst_n`. The
  snapshot return takes one lookup slot. The core's wait for a return
  before the next snapshot is not reached from the bus at the stated
  clocks. The simulations have no metastability, so the synchronizers'
  one-cycle uncertainty is covered only by the APB clock's phase against
  `clk`, which the bench holds fixed, and the bench checks that a cut
  read takes at most one lookup slot, not that it takes one.
- The top's hold buffers, 2,345, lie 25 under their limit of 2,370.
- Every path through an SRAM, and the SRAMs' power and drop, rest on the
  kit's typical-only views. The SRAM and register file cells are empty in
  the GDS and must be replaced at the chip (integration notes, section 13).

## Targets and Results

The specification's targets are listed below against release 1.4's
results (runs 145 and 146). Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, hold also at FF.

| Target (specification) | Result | Source |
|---|---|---|
| 1.0 GHz: partition setup / hold | +64.1 ps / +9.2 ps | sign-off, mfc_partition |
| 1.0 GHz: top setup / hold, func and shift | +67.2 ps / +13.4 ps | sign-off, mfc_top |
| top and partitions timed flat (SS setup / SS hold / FF hold) | +68 ps / +36 ps / +9 ps | make flat-timing |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 13 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets |
| IR drop within 3% per rail (partition + top) | VDD 0.36% + 1.83% = 2.19%, VSS 0.36% + 1.94% = 2.30% | sign-off ir, both levels |
| power | 78.5 mW a partition, 339.5 mW the top | sign-off power |
| cells, about 111,000 as placed | 131,819 (29,070 a partition, 15,539 of the top's own, spares included; 23,980 and 7,639 at synthesis) | make cell-count |
| SLVT cells at most 28% | partition 0.0%, top 27.0% of placed cells | check-targets |
| partition outline at 54% starting utilization, at most 24,000 um2 | 53.5% at the floorplan, 23,800 um2 | check-targets, sign-off goals |
| top outline about 1.6:1, at most 129,500 um2, channels at most 12 um | 1.592:1, 128,170 um2, widest channel 11.02 um | check-targets, sign-off goals |
| partition port budget 60% (0.600 ns for the top) | outputs 0.550 ns, inputs 0.324 ns | check-targets |
| coverage at least 90% | 99.3% lines, 98.6% branches | sign-off coverage, mfc_top |

## Building

The repository builds from its own checkout and the installed tools, with
`make`. The project needs the sign-off command `signoff`,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
Yosys, Verilator, KLayout, Python 3, Tcl, ngspice with the kit's device
models under `PDK_ROOT` for the noise margins, and the four team tools
described in [tools/README.rst](tools/README.rst). The kit set-up script
(`flow/kit_setup.tcl`) copies the installed ASAP7 platform into `build/kit`
without the withdrawn 256x128 views and fails if any remain.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | partition synthesis and placement with the flow's checks, the floorplan check, equivalence, early sign-off of both levels, and the testbench, coverage and mutants of both levels |
| `make signoff` | both levels to GDS, sign-off of each level, and the project's own checks |
| `make final-partition`, `make route-top` | the partition, then the top on the partition's views, to routed database and GDS |
| `make check-targets scan-shift four-state flat-timing` | the project's checks of what sign-off does not measure (`make signoff` also runs port-cells, pin-loads, macro-clocks, spare-reach and crosstalk) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their check in a fresh timing session, with each GDS held to its checksum in the manifest and in the build |
| `make crosstalk` | crosstalk delay and glitch of both routed levels on their sign-off extraction, by the rules of specification section 8.4, with the nets and ends that fail counted by cause |
| `make noise-margin` | DC noise margins of the kit's small gates at SS and FF, from which the crosstalk bound is chosen |
| `make crosstalk-calibrate` | circuit simulation of the worst glitch nets and crosstalk delay stages of both routed levels against the screen's estimates (specification section 8.4.1, 18 minutes on 8 threads in run record 030), failing a delay stage whose aggressor sweep ends at its worst |
| `make crosstalk-leftovers` | circuit simulation of every net over the glitch bound of both routed levels, and of every net under it whose estimate exceeds a receiver's margin, against the DC noise margins of its receivers (specification section 8.4.1), resumable, `LEFTOVERS_SAMPLE=N` for the first N nets of each class |
| `make base-netlist-check` | both levels synthesized afresh at 4 threads and compared with the netlist checksums of `designs/base_netlists.sha256` |
| `make base-layers-check` | the routed DEF and GDS of both levels compared with the release's checksums in `designs/base_layers.sha256` |
| `make port-cells`, `make pin-loads`, `make macro-clocks` | the distance of every port's first or last cell from its pin at both levels, the input pin loads of the partition's timing views, and the clock lead of every SRAM and register file at SS and FF |
| `make cell-count` | instance counts of both levels by kind, at synthesis and as placed, with the spares of each kind |
| `make spare-reach` | spare counts of both routed levels, their share of the placed cells and the farthest logic cell from a spare |
| `make buffer-census` | every hold and repair buffer of both routed levels, by path, stage and slack without it, on the sign-off extraction |
| `make grid-drop-top`, `make bumps-top` | the project's own drop estimate of the top's grid, and the bump feed points of the sign-off configuration |
| `make check-targets-bad scan-shift-bad four-state-bad flat-timing-bad handoff-check-bad kit-setup-bad base-netlist-check-bad base-layers-check-bad spare-reach-bad crosstalk-bad crosstalk-calibrate-bad crosstalk-calibrate-sweep-bad crosstalk-leftovers-bad crosstalk-leftovers-spread-bad port-cells-bad pin-loads-bad macro-clocks-bad handoff-pin-loads-bad` | each of the project's checks on a bad input, which it must fail |
| `make layout-picture layout-picture-partition` | the pictures, from the routed GDS |
