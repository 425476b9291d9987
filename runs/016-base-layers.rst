===========================================
016 Reproducible Base Layers of Release 1.2
===========================================

.. ---------------------------------------------------------------------------
.. 016-base-layers.rst  repeatable GDS, pinned netlists, shared flow procedures
.. ---------------------------------------------------------------------------

Runs 50 to 60 rebuild both levels of release 1.1 to prove three changes
that must leave every layout as it was: the GDS is written without time
stamps, the synthesized netlists are pinned by a committed checksum record,
and the flow procedures that both levels repeated stand in ``flow/scan.tcl``
and ``flow/stages.tcl``. Runs 50 and 51 are the reference, built with the
scripts of release 1.1 at 4 threads from the taps stage of the release
build (the partition from ``2_5_power``, the top from ``5_power`` on the
release's partition views). Runs 52 to 57 repeat them with the changed
scripts, run 60 repeats the partition at 8 threads, and runs 58 and 59
build both levels with the changed scripts from an empty build folder,
synthesis included. Each partition run took about 80 s and each top run
about 90 s. The sign-off command was not run on any of them.

1 GDS Without Write Time
========================

KLayout writes the time of the write into the library header and into the
header of every structure, so two writes of one DEF gave two checksums. The
release 1.1 build shows it: its partition GDS has the checksum
``6ac1d2ec...``, and the hand-off copy that an earlier build wrote has
``ef25823b...``, although the two files agree record for record but for
their time fields. The partition was streamed by the installed
flow's script and the top by a project script. Both now use
``flow/gds.py``, which turns the time stamps off and otherwise writes as
the top's script did.

The old and the new GDS of each level were compared by KLayout's XOR in
deep mode on 4 threads and by its structure compare. Both report no
difference at either level::

  == partition/6_final
  No differences found
  17.48 s
  == top/final
  No differences found
  47.72 s

On the same DEF and the same partition GDS, the new script writes the top
record for record as the old one, with the time fields zero. The partition
GDS now holds an empty structure for each of its two SRAM masters, where
the installed script left references to structures that the file did not
hold (156 structures against 154). The top already held an empty structure
for its register file, and now also carries those of the partition.

The checksums of the GDS written from the DEFs of release 1.1 follow.

===================================== ================ ================
Write                                 Partition        Top
===================================== ================ ================
release 1.1 build, old scripts        ``6ac1d2ec...``  ``607d6b3a...``
run 50 and 51, old scripts            ``994b5634...``  ``e3179017...``
runs 54 and 55, 07:18 and 07:20       ``e0fa309e...``  ``ea6819c6...``
runs 56 and 57, 07:23 and 07:25       ``e0fa309e...``  ``ea6819c6...``
two writes by hand, 07:21 and 07:22   ``e0fa309e...``  ``ea6819c6...``
GDS alone written again, 07:30        ``e0fa309e...``  ``ea6819c6...``
runs 58 and 59, empty build folder    ``e0fa309e...``  ``ea6819c6...``
===================================== ================ ================

The manifest of ``make handoff`` now gives each level's GDS checksum, and
``make handoff-check`` compares it with the hand-off GDS and with the GDS
in the build folder. After the GDS of runs 56 and 57 had been written
again, the check read::

  handoff_check: PASS mfc_partition gds e0fa309e5ddde341302ba4b1e5c501a1bc5538a6e57aebfef0dd5b7eb823fba0, hand-off and built .../partition/6_final.gds
  handoff_check: PASS mfc_top gds ea6819c6ee2ababeff930019b0a26661b478cae35ae17a41ac03b0f96c771c49, hand-off and built .../top/final.gds

Its bad case stands in a built partition GDS one byte longer and fails::

  handoff_check: FAIL mfc_partition gds built 93f3fbc4... in .../handoff_changed.gds, manifest e0fa309e...

The hand-off LEF, Liberty, SPEF and netlist views of runs 56 and 57 equal
those of release 1.1 below their headers, and each hand-off SDC differs in
its commit and run lines alone.

2 Synthesized Netlists
======================

The requirements keep netlists out of the repository, so
``designs/base_netlists.sha256`` records the checksum of each level's
synthesized netlist, written by ``make base-netlist-record``. Synthesis was
first run twice at 4 threads in two build folders, then at 1 and 8 threads,
from the release source tree in run 50's folder, and by the check itself.
Every run gave the same netlists.

========================= ==================== ====================
Synthesis                 ``mfc_partition.v``  ``mfc_top.v``
========================= ==================== ====================
4 threads, two folders    ``d327ab96...``      ``7f353605...``
1 and 8 threads           ``d327ab96...``      ``7f353605...``
release source tree       ``d327ab96...``      ``7f353605...``
release 1.1 build         ``d327ab96...``      ``7f353605...``
========================= ==================== ====================

The netlist header holds only the version of the synthesis tool, so the
check compares the whole file (Build Tools, section 4.4). The synthesis
SDCs are committed constraints and are not recorded. ``make
base-netlist-check`` synthesizes both levels afresh and read::

  base_netlist: PASS mfc_partition d327ab968ded8f5af90fb1fa89df3ddb043c7b29599225e1648045ffbd7190e6
  base_netlist: PASS mfc_top 7f353605128503f2b38aed3466f7eb42723e8e10eb89a5167a2d014170ae055f

Its bad cases, a record with the partition checksum changed in one digit
and a netlist with one partition cell turned from RVT to LVT, each fail on
the partition alone.

3 Shared Flow Procedures
========================

The duplicate finder listed 12 pairs of places in ``flow/`` before the
change and lists 9 after it, and the change adds no repeated run of its
own. Scan swap, chain order, scan stitching and the regrouping by clock
leaf are in ``flow/scan.tcl``. Library reading, stage open and save, SPEF
extraction and the SDC copy and constraints of the timing views are in
``flow/stages.tcl``. The top's stages now call ``open_stage`` as the
partition's do.

The first try of the partition (run 52) differed from run 50 from the
stitch stage on, in four cells::

  <     - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 768 1080 ) N ;
  >     - scan_in_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;

The shared stitch placed each scan input buffer at its pin inside the
core, as the top does, while the partition places it at its pin's west
edge, which for chains 0 to 3 lies west of the core. The partition keeps
its own placement of that buffer, and every DEF of the later runs matches.
The partition's stitch moved a last flop whose name holds ``sync`` one
place up its chain, and now follows the top's rule, which moves a
synchronizer's first stage to the head. The partition has no such flop, so
no chain changed. The DEF checksums follow.

=================================== ================ ================
Runs                                ``6_final.def``  ``final.def``
=================================== ================ ================
release 1.1 build                   ``7854ef37...``  ``0f15d5ae...``
50 and 51, old scripts              ``7854ef37...``  ``0f15d5ae...``
52 and 53, first try                ``51c42822...``  ``0f15d5ae...``
54 and 55                           ``7854ef37...``  ``0f15d5ae...``
56 and 57, later                    ``7854ef37...``  ``0f15d5ae...``
58 and 59, empty build folder       ``7854ef37...``  ``0f15d5ae...``
60, partition at 8 threads          ``7854ef37...``  n/a
=================================== ================ ================

The partition's DEFs of the scan, placement, stitch and clock tree stages
and the top's placed DEF match as well, and so do the reports of the
placed levels and the abstract views of run 58 against release 1.1.

The repeats that remain are runs of plain tool commands that each stage
keeps in view: the legalization and repair after placement at both levels,
the top's repair sequence after its clock tree and again after global
routing, on different parasitics, the environment checks at the head of
several scripts, and the exports of the top's make rules.

4 Not Run
=========

The sign-off command was not run on these layouts, so its DRC and LVS have
not read the partition GDS with the empty SRAM structures. The scan shift,
four-state and flat timing checks were not run, since the netlists and
DEFs are those of release 1.1, and CI was not run. The target check and
the hand-off check pass on runs 56 and 57. The figures of run 52 were lost
when its folder was rebuilt.
