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

Release 1.5 mends the delivery of an APB answer when `apb_rst_n` falls in
mid-access: an answer counts as delivered when its transfer takes place on
the bus, whichever edge the master leaves at, so a low-half hit-bit read
that a resetting master completes late no longer reports its hits twice
(Maipo-MFC Specification, section 2.3, and Maipo-MFC Design Review, section
4.9, A9). The top was laid out again, with an ECO that extracts the routed
top as sign-off does, a port window round that changes threshold voltages
alone so that no wire moves, two repair passes, and the `res_credit`
register placed at its pin (run record 033). The partition is not changed:
its netlist, DEF and GDS equal release 1.4's.

The figures below come from one build folder on this machine: the
partition of runs 140 and 146 (release 1.4's, unchanged), and the top
built by `make route-top` from an empty top folder with the scripts of
commit ab8fd7b (run 160), whose DEF equals run 157's from another folder.
The sign-off command and the project's checks ran on that build, the
partition's sign-off at 987c5fa and the top's at e324cfc, which add only
documents and drop one unused settings procedure. Release 1.5 is commit
e324cfc; later commits change documents, records, the picture and
comments only. A `make signoff` on a clean clone of e03d4af with an empty
build folder (runs 161 and 162, 86 minutes on 8 threads) gave SIGNOFF PASS
at both levels (28 and 29 items, the lock check not applicable outside
the project's folder), the same DEF and GDS checksums at both levels, and
the same verdicts of the project's checks, the crosstalk screen failing
with the figures below, so it ended with exit status 2.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mfc_partition` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| `mfc_top` | SIGNOFF PASS (29 passed, the record check not applicable in the run that wrote `runs/signoff.csv`) | SIGNOFF PASS (30 passed) |

In the same build every project check passes but the crosstalk screen: the
target check, scan shift through every chain, the four-state simulation,
the port cell, pin load, macro clock and spare checks, flat timing of both
levels at SS and FF in both modes, and `make handoff` with `make
handoff-check`. The crosstalk screen fails at the top, on timing with the
router's crosstalk terms and on the glitch bound, and at the partition on
the glitch bound, and stands on the pending list (below). CI (`.ci/run`)
passed with an empty HOME on a clean clone of cd03af7, which holds
release 1.5's code, in 21 minutes while the top's release run shared the
machine, and on b9f0435 in 20 minutes.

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
1.3.1 (0fdcf35), 1.3.2 (da4a58d), 1.3.3 (511bbe4) and 1.4 (a329b5b) stay
buildable from their commits. Release 1.5 is the base for later changes in
metal alone. No ECO patch or metal-only script was written on releases
1.3.3 or 1.4, so none is left behind by the new layout. The figures of
releases 1.3 to 1.5 compare as follows, with the nets over the bound by
the calibrated estimate.

| Figure | 1.3 | 1.3.3 | 1.4 | 1.5 | Goal |
| --- | --- | --- | --- | --- | --- |
| sign-off, both levels | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, the crosstalk screen failing | PASS, with the crosstalk screen passing |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, partition | +4.8 / +18.5 / -0.2 ps (1 end) | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps | +4.7 / +18.5 / +3.4 ps | at least 0 |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, top (worst of both modes) | -41.7 (42 ends) / +7.3 / -14.8 ps (17 ends) | -16.9 (5 ends) / +1.9 / -10.6 ps (3 ends) | -40.9 (14 ends) / -7.4 (1 end) / -9.5 ps (3 ends) | -26.7 (6 ends) / -22.7 (1 end) / -8.0 ps (2 ends) | at least 0 |
| nets over the glitch bound, SS / FF, partition and top | 2,176 / 1,794 and 2,043 / 2,062 | 2,193 / 1,814 and 1,879 / 1,907 | 2,193 / 1,814 and 1,944 / 1,967 | 2,193 / 1,814 and 1,865 / 1,865 | none, any left listed with its simulated peak |
| placed cells, block (`make cell-count`) | 131,724 | 131,099 | 131,819 | 132,495 | at most 130,000 |
| hold buffers, partition / top's own | 1,654 / 3,059 | 1,746 / 2,101 | 1,746 / 2,345 | 1,746 / 2,640 | at most 2,460 / 2,370 |
| repair buffers, top's own | 3,686 | 3,542 | 3,595 | 3,883 | at most 4,270 |
| partition port cells from their pins | at most 2.30 um | at most 2.30 um | at most 2.30 um | at most 2.30 um | at most 10 um |
| partition input pin load (timing views) | at most 1.68 fF | at most 1.68 fF | at most 1.68 fF | at most 1.68 fF | none above 10 fF |
| top port cells from their pins | up to 4.79 um | up to 4.79 um | up to 4.79 um | up to 4.79 um | at most 10 um |
| spares, partition / top's own | 2.34% / 1.92% | 2.34% / 2.05% | 2.34% / 1.74% | 2.34% / 1.94% | 1.5 to 3% |
| SRAM clock lead, FF / SS | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | within 5 to 60 / 30 to 120 ps |
| register file clock lead, FF / SS | 28.3 to 30.1 / 53.8 to 55.8 ps | 14.9 to 16.3 / 38.8 to 40.2 ps | 19.9 to 23.9 / 32.6 to 38.8 ps | 6.3 to 34.2 / 10.3 to 68.2 ps | within 5 to 50 / 10 to 90 ps |
| top's share of the partition's paths, in / out | 0.362 / 0.565 ns | 0.368 / 0.411 ns | 0.324 / 0.550 ns | 0.361 / 0.563 ns | at most 0.600 ns each |
| partition port skew | 38.6 ps | 38.6 ps | 38.6 ps | 38.6 ps | at most 50 ps |
| flat timing, SS setup / SS hold / FF hold | +62 / +36 / +9 ps | +73 / +36 / +9 ps | +68 / +36 / +9 ps | +38 / +36 / +9 ps | pass |
| partition setup / hold (sign-off) | +64.1 / +9.2 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | +64.1 / +9.2 ps | pass |
| top setup / hold (sign-off) | +61.8 / +14.4 ps | +72.6 / +15.1 ps | +67.2 / +13.4 ps | +37.9 / +13.4 ps | pass |
| top SLVT share | 26.9% | 27.0% | 27.0% | 27.0% | at most 28% |
| base layers | equal from two builds, recorded | equal from two builds, recorded | recorded from one build | equal from two builds, recorded | equal checksums |

**Closed**

- Full-size RTL, reference model and testbench at both levels: every bench
  run passes, coverage at the top 99.3% of lines and 98.6% of branches,
  mutants 26 of 30 caught at the partition (19 of 20 in control logic)
  and 30 of 30 (18 of 20 in control logic) at the top.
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
  third edge, fails on release 1.4 and passes on 1.5 (run record 033). The
  sign-off configuration's reason for the qualified APB words, the taken
  flag among them, names what holds each word and what each reset does,
  and the crossing check passes.
- Both levels routed to GDS by make from committed files, and signed off
  (tables above).
- Crosstalk repairs: the route stages of both levels repair setup and hold
  with the router's crosstalk terms on, and pad hold to 4 ps on the terms
  (8 ps at the partition's SRAM inputs) before the routed margin on
  sign-off's own timing; a drive floor of 7.5 kOhm at SS on nets over
  30 um or 10 fF; double spacing on the top's key broadcast; SLVT north
  port cells; at the top, an extraction equal to sign-off's in the ECO,
  two repair passes, a round after them that gives the input port paths'
  cells the threshold voltage that best meets SS setup and FF hold
  together without moving a wire, and the `res_credit` register at its
  pin (specification section 8.4, run records 023, 026, 031 and 033).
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
  1.5's, read from its hand-off set (`make handoff` and `make
  handoff-check` on the build of runs 146 and 160).
- Independent readings of the changes up to release 1.5: Maipo-MFC
  Design Review, sections 4.3 to 4.9 (findings D1 to D10, F1 to F9, G1
  to G10, H1 to H14 and A1 to A9). Every finding of sections 4.6, 4.8
  and 4.9 is closed; of section 4.7, G5 and G10 stay open.
- `runs/signoff.csv` holds release 1.5's figures, written by the sign-off
  command (run record 033).

**Open and known weaknesses**

- Crosstalk timing at the top is not closed, and release 1.5's top misses
  release 1.3.3's figures on SS setup and SS hold. With the router's
  crosstalk terms it misses SS setup by up to 26.7 ps at 6 ends
  (`request_key[183]` -26.7 ps, `credit_return` -24.5 ps,
  `install_key[340]` -14.7 ps, three more within 4 ps), SS hold by
  22.7 ps at 1 end (`install_key[141]`) and FF hold by up to 8.0 ps at 2,
  where release 1.3.3 gave -16.9 ps at 5 ends, +1.9 ps and -10.6 ps at 3,
  and release 1.4 -40.9 ps at 14, -7.4 ps and -9.5 ps at 3. Release 1.5
  is better than 1.3.3 on FF hold and on the nets over the glitch bound.
  Three attempts at the ECO's causes (sign-off's extraction, a round that
  moves no wire, repairs in two passes) and one at the placement (the
  credit register at its pin) were made on this netlist, with eleven
  layouts (run record 033). The ends left are port paths whose window
  between SS setup and hold with the terms is too narrow for a swap: the
  north strip of `install_key[340]` and `[141]` carries about 42 fF from a
  BUFx3 port cell, whose slow edge with the terms raises the register's
  hold time from 5 to 39 ps, and the strip has no room for a stronger
  cell; the lookup registers stand far from their pins. Earlier fixes at
  five causes are in run records 022, 023, 026 and 031. The miss stands
  on the pending list (`tb/pending`).
- Nets over the glitch bound remain: 2,193 partition nets at SS and 1,814
  at FF (unchanged since release 1.3.3), and 1,865 and 1,865 top nets
  (1,879 and 1,907 in release 1.3.3). Simulated against their receivers'
  DC noise margins on release 1.3.2, 17 partition nets exceed a margin at
  SS and 9 at FF (by up to 99 and 19 mV), and 59 top nets at SS and 116
  at FF (by up to 79 and 155 mV, run records 028 to 030). The listing was
  not run again on releases 1.3.3 to 1.5, whose tops were laid out again.
- The screen's calibration (`make crosstalk-calibrate`) fails on the top
  of release 1.3.2 (run record 030), and was not run on releases 1.3.3 to
  1.5. On the top's worst setup stage of release 1.3.2 the aggressors pull
  a slowly settling strip back across mid-supply at its receiver, so no
  delay bounds the stage and the check calls it undecided, and simulation
  read the screen's figure at that end at least 10.8 ps too good. On the
  other seven stages of both levels the router's terms give more change
  than simulation, by 3.9 to 50.5 ps (Maipo-MFC Design Review, section
  4.7, G5 and G10).
- Placed cells are 132,495 against 130,000 (131,099 in release 1.3.3 and
  131,819 in 1.4), and the top's hold buffers 2,640 against 2,370. The
  crossing mend of release 1.4 added about 500 cells at synthesis, and the
  new layout pads the lookup and install inputs with about three delay
  cells each for FF hold with the terms (914 and 779 hold buffers). Both
  targets are listed as missed.
- The top's setup slack fell from +67.2 to +37.9 ps at sign-off, on the
  path from `res_credit` to its register, which is now clocked from a leaf
  at the east edge. The register files' clock lead is 6.3 ps at FF and
  10.3 ps at SS on one macro, within windows that start at 5 and 10 ps.
- Both ECO stages end with the crosstalk terms on in their own reports
  (D4), the flow's terms leave four parts of the router's estimate off
  that the screen keeps on (D6), which gave the screen's worst slacks on
  release 1.4's top all the same, and the spacing rule is lost on nets
  that later repairs split (D9).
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

The specification's targets are listed below against release 1.5's
results (runs 146 and 160). Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, hold also at FF.

| Target (specification) | Result | Source |
|---|---|---|
| 1.0 GHz: partition setup / hold | +64.1 ps / +9.2 ps | sign-off, mfc_partition |
| 1.0 GHz: top setup / hold, func and shift | +37.9 ps / +13.4 ps | sign-off, mfc_top |
| top and partitions timed flat (SS setup / SS hold / FF hold) | +38 ps / +36 ps / +9 ps | make flat-timing |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 13 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets |
| IR drop within 3% per rail (partition + top) | VDD 0.36% + 1.83% = 2.19%, VSS 0.36% + 1.94% = 2.30% | sign-off ir, both levels |
| power | 78.5 mW a partition, 339.5 mW the top | sign-off power |
| cells, about 111,000 as placed | 132,495 (29,070 a partition, 16,215 of the top's own, spares included; 23,980 and 7,664 at synthesis) | make cell-count |
| SLVT cells at most 28% | partition 0.0%, top 27.0% of placed cells | check-targets |
| partition outline at 54% starting utilization, at most 24,000 um2 | 53.5% at the floorplan, 23,800 um2 | check-targets, sign-off goals |
| top outline about 1.6:1, at most 129,500 um2, channels at most 12 um | 1.592:1, 128,170 um2, widest channel 11.02 um | check-targets, sign-off goals |
| partition port budget 60% (0.600 ns for the top) | outputs 0.563 ns, inputs 0.361 ns | check-targets |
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
| `make layout-picture layout-picture-partition` | the pictures, from the routed GDS |
