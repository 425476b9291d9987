# Maipo-MFC

Maipo-MFC is the wildcard megaflow lookup cache of a 400 GbE NIC, one per
port. It takes one 384-bit lookup key per cycle at 1.0 GHz, masks and
hashes it in sixteen subtables spread over four identical hardened
partitions, probes a metadata filter, an L2 and an L3 filter and a bucket
pair in each, and returns the best-ranked 14-bit entry index 13 cycles
later. It holds 16,384 entries in 66 SRAM macros on ASAP7 (the buckets
rebanked onto 256x64 pairs after the 256x128 shape was withdrawn), and is
built at two levels: `mfc_partition`, placed four times, and `mfc_top`.

![Routed top: four partitions (dark blue) in two rows facing the spine, bucket SRAMs red, L2 and L3 filter SRAMs violet, partition cells green, the top's own cells amber along the spine, hit-bit register files cyan at its east end; supply mesh, routing and fill not drawn](doc/images/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
notes for chip integration are in [doc/integration.rst](doc/integration.rst).
[doc/design_review.rst](doc/design_review.rst) holds the reviews of the
plan and of later architecture changes, and [runs/index.rst](runs/index.rst)
lists every build run, with a record of each run that decided something.
The partition is drawn in [doc/images/partition.png](doc/images/partition.png).

## Status

Release 1.1 is commit 29fa7b3. It keeps the RTL, testbench and constraints
of release 1.0 and removes most of the buffers that layout had added, at
their causes: scan chains regrouped by clock tree leaf, SRAMs clocked ahead
of the partition's registers, hold repaired with delay cells to margins
measured against sign-off, input ports padded once the top is routed, and
no buffering against crosstalk, which no sign-off limit asks for (run
records 014 and 015). Every figure below comes from one `make signoff` run
on a clean checkout of that commit with an empty build folder (28 minutes
on 8 threads): both levels routed to GDS, the sign-off command on each
level, and the project's own checks. The sign-off command was then run with
`--release` on each level of the same build. Later commits prepare release
1.2 and leave both layouts of 1.1 as they are, byte for byte in their DEFs
(run record 016). The GDS is written without time stamps, a committed
record pins the synthesized netlists (`make base-netlist-check`), and the
flow procedures that both levels repeat stand in shared files.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mfc_partition` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| `mfc_top` | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |

In the same run the project's own checks pass: the target check, scan shift
through every chain, the four-state simulation and flat timing of both
levels at SS and FF in both modes. `make handoff` and `make handoff-check`
pass on the same build. The figures match the recorded runs 42 (partition)
and 49 (top) of runs/index.rst. CI (`.ci/run`) passed on a clean clone of
commit 29fa7b3 in 13 minutes with an empty HOME.

Release 1.0 is commit cd4b476 and stays buildable from it. The figures of
the two releases compare as follows.

| Figure | 1.0 | 1.1 | Goal of 1.1 |
|---|---|---|---|
| placed cells, block (`make cell-count`) | 146,965 | 120,901 | at most 130,000 |
| hold buffers, partition | 4,919 | 528 | at most 2,460 |
| hold buffers, top's own | 4,735 | 1,019 | at most 2,370 |
| repair buffers, top's own | 8,532 | 3,235 | at most 4,270 |
| sign-off, both levels | PASS | PASS, from one `make signoff` on a clean checkout | PASS |
| top's share of the partition's paths, in / out | 0.569 / 0.543 ns | 0.495 / 0.471 ns | at most 0.600 ns each |
| partition port skew | 28 ps | 29.9 ps | at most 50 ps |
| flat timing, SS setup / SS hold / FF hold, both modes | +60 / +36 / +13 ps | +62 / +13 / +6 ps | pass |
| partition setup / hold (sign-off) | +95.2 / +13.7 ps | +39.5 / +5.8 ps | pass |
| top setup / hold (sign-off) | +56.5 / +8.8 ps | +66.4 / +5.7 ps | pass |

**Closed**

- Full-size RTL, reference model and testbench at both levels: every bench
  run passes, coverage at the top 98.0% of lines and 97.0% of branches,
  mutants 26 of 30 caught at the partition and 30 of 30 at the top.
- Both levels routed to GDS by make from committed files, and signed off
  (table above).
- Buffers: a census of the 1.0 layouts (`make buffer-census`, run record
  014) classed every hold and repair buffer, and the fixes of run record 015
  take the block from 146,965 to 120,901 placed cells with every 1.0 result
  held. An independent reading of the change (Maipo-MFC Design Review,
  section 4.3) found nine faults, six of them fixed in the flow and the
  documents.
- Boundary between the partitions and the top: the top balances each
  partition clock pin to the partition's registers, and a spine register
  stage takes each partition's answer beside its pins (run record 012).
- Hash matrix with all 74 output rows independent and no two or three key
  bits that meet in bucket and signature (specification section 4).
- IR drop of the top within 2.5% after the bump lattice was fitted to the
  partitions and M7 stripes were added over their centre lines (run record
  013).
- Flat timing of the top with its partitions, scan shift through every chain
  and the four-state simulation pass on the release layout.
- Hand-off views of both levels by `make handoff`, with stand-alone SDCs
  checked in a fresh timing session by `make handoff-check`.

**Open and known weaknesses**

- Hold is thinner than in 1.0, since it is now repaired to measured margins:
  +5.8 ps at the partition, +5.7 ps at the top and +6 ps at FF in flat
  timing. The partition's setup slack fell from +95.2 to +39.5 ps, on
  `cmd_valid` into the install slot register.
- The top's registers sit 580 ps behind its clock port at SS, nine to eleven
  buffer levels deep, because each partition's clock pin must lead them by
  the partition's insertion delay. The 5% derates then take about 58 ps from
  every input port path, which is why 969 of the top's 1,019 hold buffers
  pad input ports. A trunk along the spine with a late split was not built.
- The partition's registers spread over 56.8 ps at SS (48.9 ps in 1.0) with
  the SRAM buffers on the upper levels of its tree. The port registers stay
  within 29.9 ps. The SRAM clock lead is aimed at 50 ps at SS, but hold into
  the SRAMs binds at FF, where the leads are 6 to 46 ps (Maipo-MFC Design
  Review, section 4.3, B2).
- Some input port buffers of the top stand far from their pins (122 um on
  `ins_key[116]`, 266 ps of slew against 320 ps), so 152 input pins load
  more than 20 fF (Maipo-MFC Design Review, section 4.3, B6, and the
  integration notes).
- With the crosstalk cures off, the top carries 938 port buffers (499 in
  1.0), and with the regrouped chains the partition's first global route
  overflows on 39 edges (14 in 1.0). Repair and detailed routing clear both
  levels.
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
  kit's typical-only views, so those figures are estimates.
- Crosstalk is not judged by sign-off. The project's crosstalk screen fails
  both levels of release 1.1: with the router's crosstalk estimate, setup
  at SS reads -128 ps on the partition and -231 ps on the top, hold at FF
  -41 and -69 ps, and 784 and 1,846 nets exceed the glitch bound (run
  record 016). The clock nets above the registers now get double spacing.
  Repairs that see crosstalk close the partition's timing for 1,788 more
  hold cells but not the top's, and no fix has yet brought the nets under
  the bound.

## Targets and Results

The specification's targets are listed below against the release 1.1
run's results. Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, hold also at FF.

| Target (specification) | Result | Source |
|---|---|---|
| 1.0 GHz: partition setup / hold | +39.5 ps / +5.8 ps | sign-off, mfc_partition |
| 1.0 GHz: top setup / hold, func and shift | +66.4 ps / +5.7 ps | sign-off, mfc_top |
| top and partitions timed flat (SS setup / SS hold / FF hold) | +62 ps / +13 ps / +6 ps | make flat-timing |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 13 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets |
| IR drop within 3% per rail (partition + top) | VDD 0.36% + 1.82% = 2.18%, VSS 0.36% + 1.94% = 2.30% | sign-off ir, both levels |
| power | 78.3 mW a partition, 336.3 mW the top | sign-off power |
| cells, about 111,000 as placed | 120,901 (27,076 a partition, 12,597 of the top's own; 23,980 and 7,145 at synthesis) | make cell-count |
| SLVT cells at most 28% | partition 0.0%, top 0.7% of placed cells | check-targets |
| partition outline at 54% starting utilization, at most 24,000 um2 | 53.5% at the floorplan, 23,800 um2 | check-targets, sign-off goals |
| top outline about 1.6:1, at most 129,500 um2, channels at most 12 um | 1.592:1, 128,170 um2, widest channel 11.02 um | check-targets, sign-off goals |
| partition port budget 60% (0.600 ns for the top) | outputs 0.471 ns, inputs 0.495 ns | check-targets |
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
| `make check-targets scan-shift four-state flat-timing` | the project's checks of what sign-off does not measure |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their check in a fresh timing session, with each GDS held to its checksum in the manifest and in the build |
| `make crosstalk` | crosstalk delay and glitch of both routed levels on their sign-off extraction, by the rules of specification section 8.4 |
| `make noise-margin` | DC noise margins of the kit's small gates at SS and FF, from which the crosstalk bound is chosen |
| `make base-netlist-check` | both levels synthesized afresh at 4 threads and compared with the netlist checksums of `designs/base_netlists.sha256` |
| `make cell-count` | instance counts of both levels by kind, at synthesis and as placed, with the spares of each kind |
| `make spare-reach` | spare counts of both routed levels, their share of the placed cells and the farthest logic cell from a spare |
| `make buffer-census` | every hold and repair buffer of both routed levels, by path, stage and slack without it, on the sign-off extraction |
| `make grid-drop-top`, `make bumps-top` | the project's own drop estimate of the top's grid, and the bump feed points of the sign-off configuration |
| `make check-targets-bad scan-shift-bad four-state-bad flat-timing-bad handoff-check-bad kit-setup-bad base-netlist-check-bad spare-reach-bad crosstalk-bad port-cells-bad macro-clocks-bad handoff-pin-loads-bad` | each of the project's checks on a bad input, which it must fail |
| `make layout-picture layout-picture-partition` | the pictures, from the routed GDS |
