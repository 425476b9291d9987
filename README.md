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

**The design is not signed off.** Both levels give SIGNOFF PASS, but the
project's crosstalk screen fails at both levels, and the top misses
release 1.3.3's screen figures and the cell count (tables below and
`tb/pending`).

Release 1.6 carries the APB crossing mends of releases 1.4 and 1.5 as an
ECO on the top of release 1.3.3 (run record 034). The top's RTL, bench,
design descriptions, flow and router settings are release 1.3.3's, so
`make route-top` rebuilds its routed top byte for byte, and the mends of
the RTL and the bench are `eco/crossing.patch`, which make applies to a
copy. `eco/netlist_patch.py` writes the netlist patch from the frozen top
and the patched top's synthesis, `eco/functional.tcl` applies it to the
frozen top after its clock tree, and the top flow's own route, ECO and
fill stages run unchanged on it (`make eco-top`), so placement and clock
tree are release 1.3.3's and every wire is routed anew. The ECO is signed
off by its own configuration, `signoff/mfc_top_eco.toml`, with the top's
locked limits, a frozen table against release 1.3.3's layout and targets
of its own. The partition is not changed, and its sign-off now runs the
delivered bench. Release 1.5's layout scripts run at its commit e324cfc.

The figures below come from one build folder on this machine: the
partition of runs 140 and 146 (unchanged since release 1.4), the frozen
top rebuilt by `make route-top` (run 163, release 1.3.3's DEF and GDS)
and the ECO top of run 172 built by `make eco-top` from it, both with the
scripts of commit 6c20ae4. The partition's sign-off (run 173) and the
top's (run 174) ran on that build, the top's with `--record`.

| Level | `signoff run` |
|---|---|
| `mfc_partition` | SIGNOFF PASS (29 passed) |
| `mfc_top-eco` (`signoff/mfc_top_eco.toml`) | SIGNOFF PASS (30 passed, the record check not applicable in the run that wrote `runs/signoff.csv`) |

In the same build every project check passes but the crosstalk screen:
the target check, scan shift through every chain, the four-state
simulation, the port cell, pin load, macro clock and spare checks, flat
timing of both levels at SS and FF in both modes, and `make handoff-eco`
with `make handoff-check-eco` (the project's checks through their `-eco`
targets). The crosstalk screen fails at the top, on timing with the
router's crosstalk terms and on the glitch bound, and at the partition on
the glitch bound, and stands on the pending list (below). Release 1.6 is
commit 1862459; later commits change the README only. CI (`.ci/run`) passed with an empty HOME on a clean clone
of 1862459 in 19 minutes.

Crosstalk is judged by the project's own screen (`make crosstalk`,
specification section 8.4), since sign-off has no crosstalk term. The
screen times each level with the router's own crosstalk estimate and
bounds a glitch estimate, calibrated against circuit simulation, from the
sign-off extraction (section 8.4.1). The screen does not see the coupling
between the top's wires and the partitions' wires beneath them, since
each level is extracted with the other as an abstract, and the router's
crosstalk terms follow each net's own wire and driver far more than the
neighbours that the extraction gives it (run record 026).

Releases 1.0 (cd4b476), 1.1 (29fa7b3), 1.2 (9ee44dc), 1.3 (8d309f8),
1.3.1 (0fdcf35), 1.3.2 (da4a58d), 1.3.3 (511bbe4), 1.4 (a329b5b) and 1.5
(e324cfc) stay buildable from their commits. Release 1.6 is the base for
later changes in metal alone. The ECO's scripts are in `eco/`, and the
netlist patch can also go into the routed top, where only the changed nets
are routed again, which did not close on this patch (run record 034). The
figures of releases 1.3.3 to 1.6 compare as follows, with the nets over
the bound by the calibrated estimate.

| Figure | 1.3.3 | 1.4 | 1.5 | 1.6 | Goal |
| --- | --- | --- | --- | --- | --- |
| sign-off, both levels | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, with the crosstalk screen passing |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, partition | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps | at least 0 |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, top (worst of both modes) | -16.9 (5 ends) / +1.9 / -10.6 ps (3 ends) | -40.9 (14 ends) / -7.4 (1 end) / -9.5 ps (3 ends) | -26.7 (6 ends) / -22.7 (1 end) / -8.0 ps (2 ends) | -18.0 (13 ends) / -16.5 (1 end) / -22.3 ps (2 ends) | at least 0 |
| nets over the glitch bound, SS / FF, partition and top | 2,193 / 1,814 and 1,879 / 1,907 | 2,193 / 1,814 and 1,944 / 1,967 | 2,193 / 1,814 and 1,865 / 1,865 | 2,193 / 1,814 and 2,080 / 2,092 | none, any left listed with its simulated peak |
| placed cells, block (`make cell-count`) | 131,099 | 131,819 | 132,495 | 132,123 | at most 130,000 |
| hold buffers, partition / top's own | 1,746 / 2,101 | 1,746 / 2,345 | 1,746 / 2,640 | 1,746 / 2,232 | at most 2,460 / 2,370 |
| repair buffers, top's own | 3,542 | 3,595 | 3,883 | 3,718 | at most 4,270 |
| partition port cells from their pins | at most 2.30 um | at most 2.30 um | at most 2.30 um | at most 2.30 um | at most 10 um |
| partition input pin load (timing views) | at most 1.68 fF | at most 1.68 fF | at most 1.68 fF | at most 1.68 fF | none above 10 fF |
| top port cells from their pins | up to 4.79 um | up to 4.79 um | up to 4.79 um | up to 4.79 um | at most 10 um |
| spares, partition / top's own | 2.34% / 2.05% | 2.34% / 1.74% | 2.34% / 1.94% | 2.34% / 1.92% | 1.5 to 3% |
| SRAM clock lead, FF / SS | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | within 5 to 60 / 30 to 120 ps |
| register file clock lead, FF / SS | 14.9 to 16.3 / 38.8 to 40.2 ps | 19.9 to 23.9 / 32.6 to 38.8 ps | 6.3 to 34.2 / 10.3 to 68.2 ps | 20.5 to 22.0 / 45.1 to 46.7 ps | within 5 to 50 / 10 to 90 ps |
| top's share of the partition's paths, in / out | 0.368 / 0.411 ns | 0.324 / 0.550 ns | 0.361 / 0.563 ns | 0.374 / 0.444 ns | at most 0.600 ns each |
| partition port skew | 38.6 ps | 38.6 ps | 38.6 ps | 38.6 ps | at most 50 ps |
| flat timing, SS setup / SS hold / FF hold | +73 / +36 / +9 ps | +68 / +36 / +9 ps | +38 / +36 / +9 ps | +70 / +36 / +9 ps | pass |
| partition setup / hold (sign-off) | +64.1 / +9.2 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | pass |
| top setup / hold (sign-off) | +72.6 / +15.1 ps | +67.2 / +13.4 ps | +37.9 / +13.4 ps | +77.7 / +15.1 ps | pass |
| top SLVT share | 27.0% | 27.0% | 27.0% | 27.0% | at most 28% |
| base layers | equal from two builds, recorded | recorded from one build | equal from two builds, recorded | recorded from one build, the frozen top's equal to release 1.3.3's | equal checksums |

**Closed**

- Full-size RTL, reference model and testbench at both levels: every bench
  run passes, coverage at the top 99.3% of lines and 98.6% of branches, mutants 26 of 30 caught at the
  partition (19 of 20 in control logic) and 30 of 30 (18 of 20 in control logic) at the top.
- APB crossing under a reset of one domain (Interface and Register
  Reference, section 5, and Maipo-MFC Specification, section 2.3): after
  an APB reset the first access gets its own answer, an APB reset between
  a setup phase and its access edge writes nothing but the access as set
  up, a read whose answer is crossing when `rst_n` acts ends with its
  value or with `apb_pslverr` and data 0, and an answer is delivered when
  the master completes its transfer and discarded otherwise, at whichever
  edge after `apb_rst_n` falls the master leaves, so every hit is reported
  by exactly one snapshot that the master took. The run `reset_cuts`
  places each reset alone at every core cycle of each kind of access; its
  part `apb_late_master`, with masters leaving after the first, second or
  third edge, fails on release 1.4's RTL and passes on the mended RTL (run
  record 033). The sign-off configuration's reason for the qualified APB
  words, the taken flag among them, names what holds each word and what
  each reset does, and the crossing check passes on the ECO top.
- The mends as an ECO of release 1.3.3's top: the frozen top rebuilds
  byte for byte, the patched netlist is proved equal to the mended RTL's
  synthesis and to the RTL by the sign-off command, every new register is
  a scan flop on a chain, and the gate-level simulation of the routed ECO
  top runs the whole bench, `apb_late_master` included (run record 034).
- Both levels routed to GDS by make from committed files, each with SIGNOFF
  PASS (tables above), but not signed off while the crosstalk screen
  fails.
- Crosstalk repairs: the route stages of both levels repair setup and hold
  with the router's crosstalk terms on, and pad hold to 4 ps on the terms
  (8 ps at the partition's SRAM inputs) before the routed margin on
  sign-off's own timing; a drive floor of 7.5 kOhm at SS on nets over
  30 um or 10 fF; double spacing on the top's key broadcast; SLVT north
  port cells; at the top, a port window round that sizes the input port
  paths' cells for SS setup and FF hold with the terms together
  (specification section 8.4, run records 023, 026 and 031).
- The partition meets setup and hold with the crosstalk terms at SS and FF
  in both modes (run record 027).
- The screen counts its failures by cause (run record 020), and its glitch
  estimate was calibrated against ngspice on the layouts of release 1.2
  and again on release 1.3.2, and bounds every simulated case (run
  records 025, 028 to 030). Every net of release 1.3.2 over the bound, at
  SS and FF on both levels, was simulated against its receivers' margins,
  none above its estimate (run records 028 to 030).
- Partition port cells within 10 um of their pins and no input of the
  partition's timing views above 10 fF (specification section 7.4, run
  record 021, `make port-cells`, `make pin-loads`).
- Spare cells, top port cells, SRAM and register file clock leads,
  boundary, hash, IR drop and hand-off within their bounds, at the figures
  above. The clock insertion delays in the integration notes are release
  1.6's, read from its hand-off set (`make handoff-eco` and `make
  handoff-check-eco`).
- Independent readings of the changes up to release 1.5: Maipo-MFC
  Design Review, sections 4.3 to 4.9 (findings D1 to D10, F1 to F9, G1
  to G10, H1 to H14 and A1 to A9). Every finding of sections 4.6 and 4.9
  is closed; of section 4.7, G5 and G10 stay open, and of section 4.8, H1
  to H10 are open again, as the ECO top runs release 1.3.3's port window
  round.
- `runs/signoff.csv` holds the ECO top's figures, written by the sign-off
  command's record run (run 174), and the partition's, which its run 173
  matched (run record 034).

**Open and known weaknesses**

- Crosstalk timing at the top is not closed, and the ECO top misses
  release 1.3.3's figures. With the router's crosstalk terms it misses SS
  setup by up to 18.0 ps at 13 ends (`write_restore`, a new hit-bit register, -18.0 ps from `held_rank`, `install_op[1]` and `credit_return` -17.5 ps, `res_tag[1]` -15.7 ps, `install_key[36]` -15.0 ps and eight more), SS hold by 16.5 ps at 1 end (`credit_return`) and FF hold by up to
  22.3 ps at 2 ends (`request_key[311]` -22.3 ps, `credit_return` -13.4 ps), where release 1.3.3 gave -16.9 ps at 5 ends, +1.9 ps and
  -10.6 ps at 3 (release 1.5: -26.7 ps at 6, -22.7 ps at 1 and -8.0 ps at
  2). Three places for the patch were tried (run record 034): the routed
  top, which keeps release 1.3.3's wires but did not route clean around
  the crowded hit-bit register column and APB block (7,770 violations
  left), its global route, which closed far worse (-35.6 ps at 11 SS
  setup ends), and its clock stage, which closed as above. The ends left
  are port paths whose wires a new route of the same placement moves by a
  few picoseconds either way, `credit_return` and the result ports at the
  east edge, and install and lookup inputs whose north strips carry about
  42 fF from BUFx3 port cells without room for a stronger cell (run
  records 031 and 033), and one new path into the hit-bit return. The
  miss stands on the pending list.
- Nets over the glitch bound remain: 2,193 partition nets at SS and 1,814
  at FF (unchanged since release 1.3.3), and 2,080 and 2,092 top nets,
  more than release 1.3.3's 1,879 and 1,907 and release 1.5's 1,865 and
  1,865, most of them on port wires and weak drivers. Simulated against their receivers'
  DC noise margins on release 1.3.2, 17 partition nets exceed a margin at
  SS and 9 at FF (by up to 99 and 19 mV), and 59 top nets at SS and 116
  at FF (by up to 79 and 155 mV, run records 028 to 030). The listing was
  not run again on releases 1.3.3 to 1.6, whose tops were routed anew.
- The screen's calibration (`make crosstalk-calibrate`) fails on the top
  of release 1.3.2 (run record 030), and was not run on releases 1.3.3 to
  1.6. On the top's worst setup stage of release 1.3.2 the aggressors pull
  a slowly settling strip back across mid-supply at its receiver, so no
  delay bounds the stage and the check calls it undecided, and simulation
  read the screen's figure at that end at least 10.8 ps too good. On the
  other seven stages of both levels the router's terms give more change
  than simulation, by 3.9 to 50.5 ps (Maipo-MFC Design Review, section
  4.7, G5 and G10).
- Placed cells are 132,123 against 130,000 and against 131,618, release
  1.3.3's 131,099 and the 519 cells by which the mends grow the
  synthesized top. The patch adds 713 cells, since the copied
  logic of the hit-bit and APB registers stands beside frozen logic that
  other registers still use, where only a net of ten or fewer sources can
  be shared exactly, and the new route pads 131 more hold cells
  than release 1.3.3's. The top's hold buffers, 2,232, are within
  their limit of 2,370. The count stands on the pending list.
- The netlist patch finds its ends by simulation on 32,768 random values,
  so an end whose function changed only in a case that needs more than
  about fifteen sources to match could be missed. The sign-off command's
  equivalence and RTL checks are what prove the ECO top, and both pass.
  The ECO's scripts have had no independent reading.
- The ECO's new register `write_restore` takes its clock from the leaf
  nearest it, which clocks a partition's `clk` pin and runs about 350 ps
  ahead of the top's other registers, so it sets the top's
  `min_clock_tree_path` (integration notes, section 4) and launches its
  paths into the register files early. Its SS setup path with the
  crosstalk terms is among the ends that miss.
- The frozen top flow's port window round, which the ECO top runs, holds
  long rerouted nets to the span of layers that they used, times the port
  ends before its final route and not after, and can spend a passing side
  of an end (Maipo-MFC Design Review, section 4.8, H1 to H10, fixed in
  release 1.5's flow and open in release 1.6).
- Both ECO stages of the top flow end with the crosstalk terms on in their
  own reports (D4), the flow's terms leave four parts of the router's
  estimate off that the screen keeps on (D6), and the spacing rule is lost
  on nets that later repairs split (D9).
- The partition's mutant check passes with 26 of 30, the least it accepts.
  Of the survivors, the inverted bit of an L3 index register moves each
  entry's bit within its filter word for every access alike and is not
  seen at the ports, and the flush mutants change only which cycles clear
  a word that is cleared anyway.
- The APB crossing needs `apb_clk` no faster than `clk`, and each reset
  applied alone held low for two cycles of its own clock (integration
  notes, sections 5 and 7). A master that leaves an access without a
  reset holds the slave until `apb_rst_n`. A discarded low-half read's
  return takes one lookup slot. The simulations have no metastability, so
  the synchronizers' one-cycle uncertainty is covered only by the APB
  clock's phase against `clk`, which the bench holds fixed, and the bench
  checks that a cut read takes at most one lookup slot, not that it takes
  one.
- Every path through an SRAM, and the SRAMs' power and drop, rest on the
  kit's typical-only views. The SRAM and register file cells are empty in
  the GDS and must be replaced at the chip (integration notes, section 13).

## Targets and Results

The specification's targets are listed below against release 1.6's
results (runs 146, 172 to 174). Timing is at SS (0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty, hold also at FF.

| Target (specification) | Result | Source |
|---|---|---|
| 1.0 GHz: partition setup / hold | +64.1 ps / +9.2 ps | sign-off, mfc_partition |
| 1.0 GHz: top setup / hold, func and shift | +77.7 ps / +15.1 ps | sign-off, mfc_top-eco |
| top and partitions timed flat (SS setup / SS hold / FF hold) | +70 ps / +36 ps / +9 ps | make flat-timing-eco |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 13 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets |
| IR drop within 3% per rail (partition + top) | VDD 0.36% + 1.83% = 2.19%, VSS 0.36% + 1.94% = 2.30% | sign-off ir, both levels |
| power | 78.5 mW a partition, 339.2 mW the top | sign-off power |
| cells, about 111,000 as placed | 132,123 (29,070 a partition, 15,843 of the top's own, spares included; 23,980 and 7,664 at synthesis) | make cell-count-eco |
| SLVT cells at most 28% | partition 0.0%, top 27.0% of placed cells | check-targets |
| partition outline at 54% starting utilization, at most 24,000 um2 | 53.5% at the floorplan, 23,800 um2 | check-targets, sign-off goals |
| top outline about 1.6:1, at most 129,500 um2, channels at most 12 um | 1.592:1, 128,170 um2, widest channel 11.02 um | check-targets, sign-off goals |
| partition port budget 60% (0.600 ns for the top) | outputs 0.445 ns, inputs 0.357 ns | check-targets |
| coverage at least 90% | 99.3% lines, 98.6% branches | sign-off coverage, mfc_top-eco |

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
| `make ci` | partition synthesis and placement with the flow's checks, the floorplan check, equivalence, early sign-off of the partition and of the top ECO's synthesized netlist, and the testbench, coverage and mutants of the partition and the top ECO |
| `make signoff` | the partition and the ECO of the frozen top to GDS, sign-off of each, and the project's own checks with the ECO top in place of the frozen one |
| `make eco-source`, `make eco-synth` | the frozen RTL, bench and design descriptions copied to `build/eco/src` with `eco/crossing.patch` applied, and the top synthesized from that copy |
| `make check-targets-eco`, `make crosstalk-eco`, `make cell-count-eco` | a project check with the ECO top in place of the frozen one (also `scan-shift-eco`, `four-state-eco`, `port-cells-eco`, `pin-loads-eco`, `macro-clocks-eco`, `spare-reach-eco`, `flat-timing-eco`) |
| `make final-partition`, `make route-top` | the partition, then the top on the partition's views, to routed database and GDS |
| `make check-targets scan-shift four-state flat-timing` | the project's checks of what sign-off does not measure (`make signoff` also runs port-cells, pin-loads, macro-clocks, spare-reach and crosstalk) |
| `make handoff-eco`, `make handoff-check-eco` | the delivered hand-off views in `build/handoff`, the partition's and the ECO top's (its LEF, Liberty and parasitics written in `build/eco/top/views`), and their check in a fresh timing session, with each GDS held to its checksum in the manifest and in the build |
| `make handoff`, `make handoff-check` | the same for the partition and the frozen top of release 1.3.3 |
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
| `make layout-picture-eco`, `make layout-picture layout-picture-partition` | the pictures, from the routed GDS of the ECO top, the frozen top and the partition |
