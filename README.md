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

Release 1.0 is commit cd4b476. Every figure below comes from one `make signoff`
run on a clean checkout of that commit with an empty build folder
(26 minutes on 8 threads): both levels routed to GDS, the sign-off
command on each level, and the project's own checks. The sign-off command
was then run with `--release` on each level of the same build. Later
commits change only the README and the specification's run table.

| Level | `signoff run` | `signoff run --release` |
|---|---|---|
| `mfc_partition` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| `mfc_top` | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |

In the same run the project's own checks pass: the target check, scan shift
through every chain, the four-state simulation and flat timing of both
levels at SS and FF in both modes. `make handoff` and `make handoff-check`
pass on the same build. The figures match the recorded runs 34 (partition)
and 38 (top) of runs/index.rst.

CI (`.ci/run`) passed on a clean clone of commit cd4b476 in 11 minutes
with an empty HOME.

**Closed**

- Full-size RTL, reference model and testbench at both levels: every bench
  run passes, coverage at the top 98.0% of lines and 97.0% of branches,
  mutants 26 of 30 caught at the partition and 30 of 30 at the top.
- Both levels routed to GDS by make from committed files, and signed off
  (table above).
- Boundary between the partitions and the top: the partition's tree keeps
  its SRAMs in its registers' window, so the top balances each partition
  clock pin to the port registers' latency, and a spine register stage takes
  each partition's answer beside its pins (run record 012). Top's share of
  the partition's paths 0.543 ns out and 0.569 ns in, against 0.600 ns; the
  partition's port skew 28 ps against 50 ps.
- Hash matrix with all 74 output rows independent and no two or three key
  bits that meet in bucket and signature (specification section 4).
- IR drop of the top within 2.5% after the bump lattice was fitted to the
  partitions and M7 stripes were added over their centre lines (run record
  013).
- Flat timing of the top with its partitions, scan shift through every
  chain and the four-state simulation pass on the release layout.
- Hand-off views of both levels by `make handoff`, with stand-alone SDCs
  checked in a fresh timing session by `make handoff-check`.

**Open and known weaknesses**

- The partition's mutant check passes with 26 of 30, the least it accepts.
  Four mutants survive: the metadata filter's clear term inverted twice
  (the filter is then cleared in cycles 1 to 255 of a flush instead of 0,
  while the subtable is disabled, which no port can see), the L3 index bit 4
  of one subtable inverted and the L3 filter's clear address bit 6 inverted
  (each a fixed reordering of bits or words that the command cannot decide).
- The top's boundary shares keep within 0.600 ns with 31 ps to spare on
  the inputs (a partition's reset) and 57 ps on the outputs (the install
  sequencer's status path), and the top's hold slack is +8.8 ps.
- The flow scripts of the two levels repeat each other in places (scan swap
  and stitch, the timing views), as the project's duplicate check shows.
- Every path through an SRAM, and the SRAMs' power and drop, rest on the
  kit's typical-only views, so those figures are estimates.

## Targets and Results

The specification's targets are listed below against the release run's
results. Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty, hold also at FF.

| Target (specification) | Result | Source |
|---|---|---|
| 1.0 GHz: partition setup / hold | +95.2 ps / +13.7 ps | sign-off, mfc_partition |
| 1.0 GHz: top setup / hold, func and shift | +56.5 ps / +8.8 ps | sign-off, mfc_top |
| top and partitions timed flat (SS setup / SS hold / FF hold) | +60 ps / +36 ps / +13 ps | make flat-timing |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 13 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets |
| IR drop within 3% per rail (partition + top) | VDD 0.36% + 1.83% = 2.18%, VSS 0.36% + 1.94% = 2.30% | sign-off ir, both levels |
| power | 78.3 mW a partition, 338.1 mW the top | sign-off power |
| cells, about 111,000 as placed | 146,965 (31,467 a partition, 21,097 of the top's own; 23,980 and 7,145 at synthesis) | make cell-count |
| SLVT cells at most 28% | partition 0.0%, top 4.1% of placed cells | check-targets |
| partition outline at 54% starting utilization, at most 24,000 um2 | 53.5% at the floorplan, 23,800 um2 | check-targets, sign-off goals |
| top outline about 1.6:1, at most 129,500 um2, channels at most 12 um | 1.592:1, 128,170 um2, widest channel 11.02 um | check-targets, sign-off goals |
| partition port budget 60% (0.600 ns for the top) | outputs 0.543 ns, inputs 0.569 ns | check-targets |
| coverage at least 90% | 98.0% lines, 97.0% branches | sign-off coverage, mfc_top |

## Building

The repository builds from its own checkout and the installed tools, with
`make`. The project needs the sign-off command `signoff`,
OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD,
Yosys, Verilator, KLayout, Python 3 and Tcl, and the four team tools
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
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff`, and their check in a fresh timing session |
| `make cell-count` | instance counts of both levels by kind, at synthesis and as placed |
| `make grid-drop-top`, `make bumps-top` | the project's own drop estimate of the top's grid, and the bump feed points of the sign-off configuration |
| `make check-targets-bad scan-shift-bad four-state-bad flat-timing-bad handoff-check-bad kit-setup-bad` | each of the project's checks on a bad input, which it must fail |
| `make layout-picture layout-picture-partition` | the pictures, from the routed GDS |
