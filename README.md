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

Release 1.3 is commit 8d309f8. It keeps the RTL, testbench and constraints of
release 1.0 and changes the base layers against crosstalk: the route
stages of both levels repair with the router's crosstalk terms on, a drive
floor takes weak drivers of long nets to stronger cells, the top's key
broadcast into the partitions runs at double spacing, the top's north port
cells are SLVT, and the partition's port cells stand at their pins (run
records 020 to 024). Every figure below comes from one `make signoff` run
on a clean checkout of that commit with an empty build folder (runs 107
and 108, 34 minutes on 8 threads), followed by `signoff run --release`
on each level of the same build. Later commits change documents, the
pending list's text, the layout pictures and the record of the base
layers' checksums, and add the calibration of the crosstalk screen's
glitch estimate (below), which changes no layout.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mfc_partition` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (28 passed) |
| `mfc_top` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |

In the same run every project check passes but the crosstalk screen: the
target check, scan shift through every chain, the four-state simulation,
the port cell, pin load, macro clock and spare checks, and flat timing of
both levels at SS and FF in both modes. The crosstalk screen fails at both
levels and stands on the pending list (below). `make handoff` and
`make handoff-check` pass on the same build, and a second build of the
commit in another folder gave the same DEF and GDS checksums at both
levels, which `make base-layers-check` compares with the record of the
release run (run record 024). CI (`.ci/run`) passed on a clean clone of
commit bcdb10d, which adds the screen's calibration and documents to the
release, in 11 minutes with an empty HOME.

Crosstalk is judged by the project's own screen (`make crosstalk`,
specification section 8.4), since sign-off has no crosstalk term. The
screen times each level with the router's own crosstalk estimate and
bounds a glitch estimate from the sign-off extraction. It does not see the
coupling between the top's wires and the partitions' wires beneath them,
since each level is extracted with the other as an abstract, and its
glitch estimate was not calibrated against a circuit simulation in this
release.

Releases 1.0 (cd4b476), 1.1 (29fa7b3) and 1.2 (9ee44dc) stay buildable
from their commits. Release 1.3 is the base for later changes in metal
alone. The figures of releases 1.2 and 1.3 compare as follows.

| Figure | 1.2 | 1.3 | Goal of 1.3 |
|---|---|---|---|
| sign-off, both levels | PASS | PASS at both levels, the crosstalk screen failing | PASS, with the crosstalk screen passing |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, partition | -121.2 / -49.8 / -33.4 ps | +4.8 / +18.5 / -0.2 ps (1 end) | at least 0 |
| crosstalk screen, SS setup / SS hold / FF hold with the terms, top (worst of both modes) | -257.5 / -64.7 / -65.8 ps | -41.7 (42 ends) / +7.3 / -14.8 ps (17 ends) | at least 0 |
| nets over the glitch bound, SS / FF, partition and top | 1,462 / 989 and 2,915 / 2,424 | 1,871 / 1,264 and 1,548 / 1,283 | none |
| placed cells, block (`make cell-count`) | 123,028 | 131,724 | at most 130,000 |
| hold buffers, partition / top's own | 506 / 681 | 1,654 / 3,059 | at most 2,460 / 2,370 |
| repair buffers, top's own | 2,852 | 3,686 | at most 4,270 |
| partition port cells from their pins | 17 beyond 50 um | at most 2.30 um | at most 10 um |
| partition input pin load (timing views) | up to 32.8 fF | at most 1.68 fF | none above 10 fF |
| top port cells from their pins | up to 4.8 um | up to 4.79 um | at most 10 um |
| spares, partition / top's own | 2.46% / 2.56% | 2.34% / 1.92% | 1.5 to 3% |
| SRAM clock lead, FF / SS | 16.3 to 42.6 / 35.7 to 100.0 ps | 14.5 to 36.7 / 33.7 to 84.9 ps | within 5 to 60 / 30 to 120 ps |
| register file clock lead, FF / SS | 21.6 to 24.3 / 54.5 to 57.0 ps | 28.3 to 30.1 / 53.8 to 55.8 ps | within 5 to 50 / 10 to 90 ps |
| top's share of the partition's paths, in / out | 0.589 / 0.487 ns | 0.362 / 0.565 ns | at most 0.600 ns each |
| partition port skew | 19.7 ps | 38.6 ps | at most 50 ps |
| flat timing, SS setup / SS hold / FF hold | +60 / +7 / +7 ps | +62 / +36 / +9 ps | pass |
| partition setup / hold (sign-off) | +66.0 / +6.7 ps | +64.1 / +9.2 ps | pass |
| top setup / hold (sign-off) | +59.6 / +6.6 ps | +61.8 / +14.4 ps | pass |
| base layers | 1.2 checksums | equal checksums from two builds, recorded | equal checksums |

**Closed**

- Full-size RTL, reference model and testbench at both levels: every bench
  run passes, coverage at the top 98.0% of lines and 97.0% of branches,
  mutants 26 of 30 caught at the partition and 30 of 30 at the top.
- Both levels routed to GDS by make from committed files, and signed off
  (tables above).
- Crosstalk repairs: the route stages of both levels repair setup and hold
  with the router's crosstalk terms on, and pad hold to 4 ps on the terms
  before the routed margin on sign-off's own timing; a drive floor of
  7.5 kOhm at SS on nets over 30 um or 10 fF; double spacing on the top's
  key broadcast; SLVT north port cells (specification section 8.4, run
  record 023). The partition meets setup with the crosstalk terms, and the
  key broadcast's nets over the glitch bound fell from 1,057 to 341 at the top.
- The screen counts its failures by cause (run record 020).
- Partition port cells within 10 um of their pins and no input of the
  partition's timing views above 10 fF (specification section 7.4, run
  record 021, `make port-cells`, `make pin-loads`).
- Spare cells, top port cells, SRAM and register file clock leads,
  reproducible base, buffers, boundary, hash, IR drop and hand-off as in
  release 1.2, at the figures above.
- Independent readings of the changes: Maipo-MFC Design Review, sections
  4.3, 4.4 and 4.5 (release 1.3, ten findings D1 to D10).

**Open and known weaknesses**

- Crosstalk, the release's main target, is not closed. With the router's crosstalk terms the partition meets setup and SS hold and misses FF hold by 0.2 ps at one SRAM write data pin, and the top misses SS setup by up to 41.7 ps at 42 ends and FF hold by up to 14.8 ps at 17, all on port paths (`ins_key` and `lkp_key` inputs whose M7 wires cross a partition to the spine, `res_credit`, `res_index`). 1,871 partition nets and 1,548 top nets stay over the glitch bound at SS, most in the partitions' hash logic and on the top's install and configuration inputs. The copy of the broadcast registers for each pair of partitions was weighed and not made, since spacing cleared most of the broadcast and the copy changes the frozen RTL. The miss stands on the pending list (`tb/pending`) with these figures (run records 023 and 024).
- The release's figures come from the glitch estimate of release 1.2.
  After the release the estimate was calibrated against ngspice on the
  release 1.2 layouts and now counts the wire resistance between each
  coupling and the driver (specification section 8.4.1, `make
  crosstalk-calibrate`, run record 025); it reads higher on long nets, so
  more nets stand over the bound than the release's figures give (2,176
  against 1,871 on the release's partition at SS), and the
  router's crosstalk delay read 17 to 61 ps more than simulation on the
  stages simulated. The drive floor barely touches the nets over the bound, whose drivers mostly
  meet it already (4.5, D2), and cells added after it escape it (D8).
- Placed cells are 131,724 against 130,000, and the top has 3,059 hold
  buffers against 2,370: the repairs that see crosstalk pad the input port
  paths (`request_key`, `install_key`) and the key broadcast. The issue's
  trade applies: the crosstalk targets were pursued at their causes and the
  cell target is the one listed as missed.
- Both ECO stages end with the crosstalk terms on in their own reports
  (D4), the flow's terms leave four parts of the router's estimate off
  that the screen keeps on (D6), and the spacing rule is lost on nets that
  later repairs split (D9).
- The lookup and result port registers were not moved to the pins: with
  the broadcast spacing the spine did not route (run records 022, 023).
- The top's SLVT share is 26.9% of its placed cells against the limit of
  28%, since the repairs that see crosstalk choose SLVT cells; a further
  repair at the top has little room.
- The partition's mutant check passes with 26 of 30, the least it accepts,
  as in release 1.2.
- The clock insertion delays in the integration notes are those of
  release 1.2 and were not measured again on release 1.3.
- Every path through an SRAM, and the SRAMs' power and drop, rest on the
  kit's typical-only views. The SRAM and register file cells are empty in
  the GDS and must be replaced at the chip (integration notes, section 13).

## Targets and Results

The specification's targets are listed below against the release 1.3
run's results (runs 107 and 108). Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, hold also at FF.

| Target (specification) | Result | Source |
|---|---|---|
| 1.0 GHz: partition setup / hold | +64.1 ps / +9.2 ps | sign-off, mfc_partition |
| 1.0 GHz: top setup / hold, func and shift | +61.8 ps / +14.4 ps | sign-off, mfc_top |
| top and partitions timed flat (SS setup / SS hold / FF hold) | +62 ps / +36 ps / +9 ps | make flat-timing |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 13 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets |
| IR drop within 3% per rail (partition + top) | VDD 0.36% + 1.83% = 2.19%, VSS 0.36% + 1.95% = 2.31% | sign-off ir, both levels |
| power | 78.7 mW a partition, 340.0 mW the top | sign-off power |
| cells, about 111,000 as placed | 131,724 (28,978 a partition, 15,812 of the top's own, spares included; 23,980 and 7,145 at synthesis) | make cell-count |
| SLVT cells at most 28% | partition 0.0%, top 26.9% of placed cells | check-targets |
| partition outline at 54% starting utilization, at most 24,000 um2 | 53.5% at the floorplan, 23,800 um2 | check-targets, sign-off goals |
| top outline about 1.6:1, at most 129,500 um2, channels at most 12 um | 1.592:1, 128,170 um2, widest channel 11.02 um | check-targets, sign-off goals |
| partition port budget 60% (0.600 ns for the top) | outputs 0.565 ns, inputs 0.362 ns | check-targets |
| coverage at least 90% | 98.0% lines, 97.0% branches | sign-off coverage, mfc_top |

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
| `make crosstalk-calibrate` | circuit simulation of the worst glitch nets and crosstalk delay stages of both routed levels against the screen's estimates (specification section 8.4.1, 13 minutes on 4 threads) |
| `make crosstalk-leftovers` | circuit simulation of every net over the glitch bound of both routed levels against the DC noise margins of its receivers (specification section 8.4.1), resumable, `LEFTOVERS_SAMPLE=N` for the first N nets of each class |
| `make base-netlist-check` | both levels synthesized afresh at 4 threads and compared with the netlist checksums of `designs/base_netlists.sha256` |
| `make base-layers-check` | the routed DEF and GDS of both levels compared with the release's checksums in `designs/base_layers.sha256` |
| `make port-cells`, `make pin-loads`, `make macro-clocks` | the distance of every port's first or last cell from its pin at both levels, the input pin loads of the partition's timing views, and the clock lead of every SRAM and register file at SS and FF |
| `make cell-count` | instance counts of both levels by kind, at synthesis and as placed, with the spares of each kind |
| `make spare-reach` | spare counts of both routed levels, their share of the placed cells and the farthest logic cell from a spare |
| `make buffer-census` | every hold and repair buffer of both routed levels, by path, stage and slack without it, on the sign-off extraction |
| `make grid-drop-top`, `make bumps-top` | the project's own drop estimate of the top's grid, and the bump feed points of the sign-off configuration |
| `make check-targets-bad scan-shift-bad four-state-bad flat-timing-bad handoff-check-bad kit-setup-bad base-netlist-check-bad base-layers-check-bad spare-reach-bad crosstalk-bad crosstalk-calibrate-bad crosstalk-leftovers-bad port-cells-bad pin-loads-bad macro-clocks-bad handoff-pin-loads-bad` | each of the project's checks on a bad input, which it must fail |
| `make layout-picture layout-picture-partition` | the pictures, from the routed GDS |
