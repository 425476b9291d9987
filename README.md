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

Release 1.2 is commit 9ee44dc. It keeps the RTL, testbench and constraints
of release 1.0 and prepares the base layers for changes made in metal
alone: spare cell clusters at both levels, the top's port cells within
10 um of their pins, SRAM and register file clocks led at FF where their
hold binds, double spacing on the clock nets above the registers, a GDS
without write time, and the synthesized netlists and the routed base
layers pinned by checksum (run records 016 to 019). Every figure below
comes from one `make signoff` run on a clean checkout of that commit with
an empty build folder (runs 79 and 80, 25 minutes on 8 threads),
followed by `signoff run --release` on each level of the same build. Later
commits change only documents, the crosstalk screen's bad case and the
record of the base layers' checksums.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mfc_partition` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| `mfc_top` | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |

In the same run the project's own checks pass but one: the target check,
scan shift through every chain, the four-state simulation, the port cell,
macro clock and spare checks, and flat timing of both levels at SS and FF
in both modes. The crosstalk screen fails at both levels and stands on the
pending list (below). `make handoff` and `make handoff-check` pass on the
same build, and a second build of the commit in another folder gave the
same DEF and GDS checksums at both levels, which `make base-layers-check`
compares with the record of the release run (run record 019). CI (`.ci/run`) passed on a clean clone of commit 67c5198, which differs
from the release only in documents, the crosstalk screen's bad case and the
base layers' record, in 9 minutes with an empty HOME.

Release 1.0 is commit cd4b476 and release 1.1 commit 29fa7b3, and both stay
buildable from their commits. The figures of the three releases compare as
follows.

| Figure | 1.0 | 1.1 | 1.2 | Goal of 1.2 |
|---|---|---|---|---|
| sign-off, both levels | PASS | PASS | PASS, from one `make signoff` on a clean checkout, and `--release` | PASS |
| spare cells, partition / top's own | none | none | 679 (2.46%) / 326 (2.56%) | 1.5 to 3% of placed cells |
| farthest logic cell from a spare, partition / top | n/a | n/a | 34.8 / 34.0 um | at most 40 um |
| placed cells, block (`make cell-count`) | 146,965 | 120,901 | 123,028 | at most 130,000 |
| hold buffers, partition / top's own | 4,919 / 4,735 | 528 / 1,019 | 506 / 681 | at most 2,460 / 2,370 |
| repair buffers, top's own | 8,532 | 3,235 | 2,852 | at most 4,270 |
| outlines | 23,800 and 128,170 um2 | same | same, pins unchanged (hand-off LEFs) | unchanged |
| top port cells from their pins | n/a | up to 122 um | up to 4.8 um | at most 10 um |
| top input pin load (hand-off Liberty, SS) | n/a | 152 pins over 20 fF, up to 35.1 fF | at most 2.44 fF | none over 10 fF |
| SRAM clock lead, FF / SS | n/a | 6 to 46 / 36 to 105 ps, aimed at SS | 16.3 to 42.6 / 35.7 to 100.0 ps | within 5 to 60 / 30 to 120 ps |
| register file clock lead, FF / SS | n/a | -9 to -5 / -16 to -12 ps | 21.6 to 24.3 / 54.5 to 57.0 ps | within 5 to 50 / 10 to 90 ps |
| crosstalk screen | none | none | run records 017 and 019, fails | no net over the bound without a fix |
| hand-off GDS | carries write time | carries write time | equal checksums from two builds | equal checksums |
| top's share of the partition's paths, in / out | 0.569 / 0.543 ns | 0.495 / 0.471 ns | 0.589 / 0.487 ns | at most 0.600 ns each |
| partition port skew | 28 ps | 29.9 ps | 19.7 ps | at most 50 ps |
| flat timing, SS setup / SS hold / FF hold | +60 / +36 / +13 ps | +62 / +13 / +6 ps | +60 / +7 / +7 ps | pass |
| partition setup / hold (sign-off) | +95.2 / +13.7 ps | +39.5 / +5.8 ps | +66.0 / +6.7 ps | pass |
| top setup / hold (sign-off) | +56.5 / +8.8 ps | +66.4 / +5.7 ps | +59.6 / +6.6 ps | pass |

**Closed**

- Full-size RTL, reference model and testbench at both levels: every bench
  run passes, coverage at the top 98.0% of lines and 97.0% of branches,
  mutants 26 of 30 caught at the partition and 30 of 30 at the top.
- Both levels routed to GDS by make from committed files, and signed off
  (table above).
- Spare cells: clusters of inverters, buffers, NAND2, NOR2, AOI22, OAI22,
  XOR2, AO22 and scan flops with their tie cells, denser beside the control
  units, placed by a stage of each level (specification section 10.4,
  `make spare-reach`). The spare flops are on the ungated clock and off the
  chains.
- Port cells of the top within 10 um of their pins, the north ones in a
  strip of rows along the north edge, and hold padding behind them; the
  top's largest input pin load is 2.44 fF (specification section 7.6,
  run record 018, `make port-cells`, `make handoff-check`).
- SRAM and register file clock leads aimed at FF and held within windows
  at FF and SS (specification section 7.7, `make macro-clocks`).
- Reproducible base: GDS without time stamps, synthesized netlists pinned
  by checksum (`make base-netlist-check`), the routed DEFs and GDS of the
  release recorded (`make base-layers-check`), and the flow procedures that
  both levels repeated in shared files (run record 016).
- Two independent readings of the changes: Maipo-MFC Design Review,
  sections 4.3 (release 1.1) and 4.4 (release 1.2, 13 findings, 10 fixed
  or documented, the rest open below).
- Buffers, boundary, hash, IR drop and hand-off as in release 1.1: block
  IR drop VDD 0.36% + 1.83% = 2.19%, VSS 0.36% + 1.94% = 2.30% against 3%.

**Open and known weaknesses**

- Crosstalk: sign-off has no crosstalk term, so crosstalk delay and glitch
  are judged by the project's own screen (`make crosstalk`, specification
  section 8.4), and release 1.2 fails it. With the router's crosstalk
  estimate, setup at SS reads -121 ps on the partition and -258 ps on the
  top, hold at FF -33 and -66 ps, and 1,730 and 3,212 nets exceed the
  glitch bound of 0.30 at SS, most on the key broadcast and in logic
  (run records 019 and 020). Circuit simulation of the worst nets of each
  class bounds the glitch estimate, which now counts the wire's resistance
  between driver and coupling, and confirms receiver peaks over the bound
  on 74 of 127 cases. It gives 0.55 to 0.66 times the router's crosstalk
  delay on the worst setup stages and far less on the partition's worst
  hold stages, so the timing misses lean pessimistic (run record 020). Three fixes were tried on release 1.1 (run record 017):
  double spacing on the nets over the bound overflowed the partition's
  global route and left 52 violations at the top; repairs that see
  crosstalk closed the partition for 1,788 more hold cells a partition,
  which the cell target cannot take, but not the top; both together broke
  the top's hold. The clock nets above the registers get double spacing
  and pass the screen's clock rule. The key broadcast needs shielding or a
  split of the broadcast registers by pair of partitions, which changes the
  architecture. The miss stands on the pending list (`tb/pending`).
- The SRAM and register file leads are chosen on placed wires against a
  register mean that moves while they are chosen, and routing moves each by
  up to 25 ps, so the windows are wide (Maipo-MFC Design Review, section
  4.4, C3).
- Hold stays thin (+6.7 ps at the partition, +6.6 ps at the top), as it is
  repaired to measured margins. The top's input share is 0.589 ns of
  0.600 ns on the partitions' `rst_n`, which now comes from a port cell at
  the north edge through its repeater.
- The partition's port cells are placed with its logic: 17 stand farther
  than 50 um from their pins, and its `scan_en` pin loads 32.8 fF
  (specification section 7.4).
- The partition's mutant check passes with 26 of 30, the least it accepts.
  Four mutants survive: the metadata filter's clear term inverted twice (the
  filter is then cleared in cycles 1 to 255 of a flush instead of 0, while
  the subtable is disabled, which no port can see), the L3 index bit 4 of
  one subtable inverted and the L3 filter's clear address bit 6 inverted
  (each a fixed reordering of bits or words that the command cannot decide).
- The flow scripts still repeat a few runs of plain tool commands: the
  legalization and repair of both levels after placement, and the top's
  repair sequence after its clock tree and again after global routing.
- Every path through an SRAM, and the SRAMs' power and drop, rest on the
  kit's typical-only views, so those figures are estimates. The SRAM and
  register file cells are empty in the GDS and must be replaced at the
  chip (integration notes, section 13).

## Targets and Results

The specification's targets are listed below against the release 1.2
run's results. Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, hold also at FF.

| Target (specification) | Result | Source |
|---|---|---|
| 1.0 GHz: partition setup / hold | +66.0 ps / +6.7 ps | sign-off, mfc_partition |
| 1.0 GHz: top setup / hold, func and shift | +59.6 ps / +6.6 ps | sign-off, mfc_top |
| top and partitions timed flat (SS setup / SS hold / FF hold) | +60 ps / +7 ps / +7 ps | make flat-timing |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 13 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets |
| IR drop within 3% per rail (partition + top) | VDD 0.36% + 1.83% = 2.19%, VSS 0.36% + 1.94% = 2.30% | sign-off ir, both levels |
| power | 78.5 mW a partition, 338.2 mW the top | sign-off power |
| cells, about 111,000 as placed | 123,028 (27,577 a partition, 12,720 of the top's own, spares included; 23,980 and 7,145 at synthesis) | make cell-count |
| SLVT cells at most 28% | partition 0.0%, top 1.1% of placed cells | check-targets |
| partition outline at 54% starting utilization, at most 24,000 um2 | 53.5% at the floorplan, 23,800 um2 | check-targets, sign-off goals |
| top outline about 1.6:1, at most 129,500 um2, channels at most 12 um | 1.592:1, 128,170 um2, widest channel 11.02 um | check-targets, sign-off goals |
| partition port budget 60% (0.600 ns for the top) | outputs 0.487 ns, inputs 0.589 ns | check-targets |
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
| `make check-targets scan-shift four-state flat-timing` | the project's checks of what sign-off does not measure (`make signoff` also runs port-cells, macro-clocks, spare-reach and crosstalk) |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their check in a fresh timing session, with each GDS held to its checksum in the manifest and in the build |
| `make crosstalk` | crosstalk delay and glitch of both routed levels on their sign-off extraction, by the rules of specification section 8.4 |
| `make noise-margin` | DC noise margins of the kit's small gates at SS and FF, from which the crosstalk bound is chosen |
| `make crosstalk-calibrate` | circuit simulation of the worst glitch nets and crosstalk delay stages of both routed levels against the screen's estimates (specification section 8.4.1, 13 minutes on 4 threads) |
| `make base-netlist-check` | both levels synthesized afresh at 4 threads and compared with the netlist checksums of `designs/base_netlists.sha256` |
| `make base-layers-check` | the routed DEF and GDS of both levels compared with the release's checksums in `designs/base_layers.sha256` |
| `make port-cells`, `make macro-clocks` | the distance of every port's first or last cell from its pin, and the clock lead of every SRAM and register file at SS and FF |
| `make cell-count` | instance counts of both levels by kind, at synthesis and as placed, with the spares of each kind |
| `make spare-reach` | spare counts of both routed levels, their share of the placed cells and the farthest logic cell from a spare |
| `make buffer-census` | every hold and repair buffer of both routed levels, by path, stage and slack without it, on the sign-off extraction |
| `make grid-drop-top`, `make bumps-top` | the project's own drop estimate of the top's grid, and the bump feed points of the sign-off configuration |
| `make check-targets-bad scan-shift-bad four-state-bad flat-timing-bad handoff-check-bad kit-setup-bad base-netlist-check-bad base-layers-check-bad spare-reach-bad crosstalk-bad crosstalk-calibrate-bad port-cells-bad macro-clocks-bad handoff-pin-loads-bad` | each of the project's checks on a bad input, which it must fail |
| `make layout-picture layout-picture-partition` | the pictures, from the routed GDS |
