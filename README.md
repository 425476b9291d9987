# Maipo-MFC

Maipo-MFC is the wildcard megaflow lookup cache of a 400 GbE NIC, one per
port. It takes one 384-bit lookup key per cycle at 1.0 GHz, masks and
hashes it in sixteen subtables spread over four identical hardened
partitions, probes a metadata filter, an L2 and an L3 filter and a bucket
pair in each, and returns the best-ranked 14-bit entry index 12 cycles
later. It holds 16,384 entries in 66 SRAM macros on ASAP7 (the buckets
rebanked onto 256x64 pairs after the 256x128 shape was withdrawn), and is
built at two levels: `mfc_partition`, placed four times, and `mfc_top`.

![Routed top with its four partitions, the spine between them](doc/images/layout.png)

The design is specified in [doc/specification.rst](doc/specification.rst)
and its ports and registers in [doc/interface.rst](doc/interface.rst).
[doc/integration.rst](doc/integration.rst) holds the notes for chip
integration and [doc/design_review.rst](doc/design_review.rst) the review
of the plan. Every build run is listed in [runs/index.rst](runs/index.rst),
with a record of each run that decided something.

## Status

Figures below come from the layout built at commit af2bd15 (later commits
change documents and the target check only): the partition by
`make final-partition` and the top by `make route-top` (about 8 minutes
from a clean build folder on 8 threads), judged by `signoff run` on each
level (figures recorded in runs/signoff.csv) and by the project's own
checks. Nothing is signed off yet: no level has SIGNOFF PASS.

RTL freeze: the RTL is frozen at commit 17aeea7 (the last RTL change, the
subtable's declaration order, is 9e7fbb5). A later RTL change needs a reason
from a report, a review or a failing test, written in its commit message.

**Closed**

- Full-size RTL, reference model and testbench: BENCH PASS in every run at
  both levels; coverage at the top 97.9% of lines and 97.0% of branches,
  in CI with the mutants.
- Both levels routed to GDS by make from committed files, with scan chains
  stitched by location, clock trees, ECO and fill.
- Partition sign-off: every check passes but mutants (SIGNOFF OPEN).
- Top sign-off: every check passes but IR drop, and levels, which follows
  the partition's open mutants: timing, clocks, electrical, DRC, LVS,
  structure, crossings, equivalence, gate-level simulation, power, grid,
  routing, macros and mutants pass. With the IR rows listed as tool rows
  the verdict is SIGNOFF OPEN.
- The top's grid and bump model as the specification gives them: a 50 um
  lattice of 16 um pads for each rail, M8 and M9 straps every 8 um, M7
  every 5.4 um (run record 009).
- Flat timing of the top with the four partitions on each corner's sign-off
  extraction passes in both modes at SS and FF (run records 009 and 010).
- Hand-off views of both levels by `make handoff` (run record 010).
- Scan shift through every chain of both levels and the four-state
  simulation pass on this layout.
- The six cases of the second review of the plan (R9 to R14 in
  doc/design_review.rst), each with its test.

CI (`.ci/run`) passed on a clean clone of commit dcc0266 with an empty HOME.

**Open**

| Item | Figure | Reason |
|---|---|---|
| `mfc_partition:mutants:all` | 24 of 30 caught, 26 needed | six survivors that change nothing at the top's ports (listed in tb/pending with each reason); the equivalence proof does not finish on the partition. Listed as a tool row; a better test for each has not been found |
| `mfc_top:ir:drop/VDD`, `drop/VSS` | 3.32% and 4.28% against 2.5% | the sign-off solver loads each partition's whole current on the middle node of each of its M6 pin straps, along the partition's centre line, where the partition draws it over its whole area. In the same run the worst point outside the partitions reads 1.33% and 1.41%, and the project's grid estimate (`make grid-drop-top PARTITION_MW=78.37 TOP_LOGIC_MW=20 GRID_STAGE=15_fill`, each partition's power spread over its pins) reads 0.64% and 1.34%. Listed as tool rows; the own estimate stands in |
| `mfc_top:levels` | partition OPEN | follows the partition's mutants |
| own check `top_share_out_func` | 0.747 ns against 0.600 ns | the top's share of the partition's output paths, at `u_partition3/rsp_rank[1]`, timed with propagated clocks. The top's tree aligns each partition's clock pin by the view's largest insertion delay (about 380 ps at SS, registers behind the partition's clock gates), while its port registers sit at a mean of 268 ps, so hold repair at FF pads the answer paths. Tried: a 71 ps delay at each partition clock pin (kept: 0.843 to 0.747 ns, input share 0.496 to 0.565 ns); the answer registers clocked later inside the partition (both budgets met, 0.597 and 0.573 ns, but the partition's port skew failed at 108 ps against 50 ps, rejected). Both budgets at once need the top's boundary paths shortened as well (run records 008 to 011) |


## Targets and Results

The specification's targets are listed below against the measured results.
Figures come from the layout of commit af2bd15, from the runs named in the
last column. Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps
setup uncertainty, hold also at FF. Every path through an SRAM, and the
power and drop of the SRAMs, rest on the kit's typical-only views, so those
figures are estimates.

| Target (specification) | Result | Run |
|---|---|---|
| 1.0 GHz at SS, 5% OCV, 30 ps uncertainty: partition setup / hold | +64.4 ps / +14.3 ps | sign-off, mfc_partition |
| top setup / hold, func and shift | +57.4 ps / +12.0 ps | sign-off, mfc_top |
| top and partitions timed flat, func (SS setup / SS hold / FF hold) | +57.3 ps / +34.0 ps / +12.0 ps | make flat-timing |
| one lookup per cycle | 998 lookups/us | bench workload run |
| latency at most 17 cycles | 12 cycles | bench workload run |
| 16,384 entries | 16,384 | bench capacity run |
| 66 SRAM macros | 64 in the partitions, 2 at the top | check-targets macro_count |
| partition IR drop at most 0.5% | passes | sign-off, mfc_partition |
| top IR drop at most 2.5% | 3.32% VDD, 4.28% VSS in sign-off (open, see above); 0.64% and 1.34% in the grid estimate | sign-off, mfc_top; make grid-drop-top |
| power | 78.4 mW a partition, 338.1 mW the top | sign-off power check |
| cells | 22,864 a partition, 7,112 top logic at synthesis | sign-off size |
| SLVT cells at most 28% of each level | partition 0.0%, top 4.3% of placed cells | check-targets |
| partition starting utilization 54% | 53.4% at the floorplan, 59.0% placed | check-targets |
| top outline about 1.6:1, channels at most 12 um | 1.595:1, widest channel 11.88 um | check-targets |
| partition port budget 60% | inputs 0.565 ns, outputs 0.747 ns of 0.600 ns | check-targets (outputs open) |
| coverage at least 90% | 97.9% lines, 97.0% branches | sign-off coverage, mfc_top |


## Building

The repository builds from its own checkout and the installed tools, with
`make`. The project needs the sign-off command `signoff`, OpenROAD-flow-scripts
with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys, Verilator, KLayout,
Python 3 and Tcl, and the four team tools described in
[tools/README.rst](tools/README.rst). The kit set-up script
(`flow/kit_setup.tcl`) copies the installed ASAP7 platform into `build/kit`
without the withdrawn 256x128 views and fails if any remain.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what it needs and runs `make ci` |
| `make ci` | partition synthesis and placement with the flow's checks, the floorplan check, equivalence, early sign-off of both levels, and the testbench, coverage and mutants of both levels |
| `make final-partition` | partition from RTL to routed database and GDS |
| `make route-top` | top from RTL to routed database and GDS, on the partition's views (`make abstract-partition`) |
| `make check-targets scan-shift four-state flat-timing` | the project's checks of what sign-off does not measure |
| `signoff run signoff/mfc_partition.toml`, then `signoff/mfc_top.toml` | sign-off of each level |
| `make signoff` | both levels to GDS, sign-off of each, and the project's own checks |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) in `build/handoff` |
| `make grid-drop-top PARTITION_MW=... TOP_LOGIC_MW=...` | the project's own static drop estimate of the top's grid, each partition's power spread over its pins |
| `make bumps-top` | the bump feed points of the sign-off configuration, generated from the top's grid |
| `make check-targets-bad scan-shift-bad four-state-bad flat-timing-bad` | each of the project's checks on a bad input case, which it must fail |
| `make layout-picture` | the picture above, from the routed top's GDS |
