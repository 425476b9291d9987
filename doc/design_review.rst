=========================
Maipo-MFC Design Review
=========================

.. ---------------------------------------------------------------------------
.. design_review.rst  review findings of the Maipo-MFC plan
.. ---------------------------------------------------------------------------

1 Review
========

The plan was reviewed against the requirements before design work started,
by readers who had no part in writing it. Each reading worked concrete
cases through the plan step by step (area and pin counts, budgets across
boundaries and corners, clock and power plans, and the design's hazards)
and reported only faults that it could show with a failing case. Findings
R1 to R8 came from that review and were fixed in the plan. A later reading
of the plan found six more cases, R9 to R14, which were fixed in the same
way. No requirement was eased.

Each finding is covered by a run of the testbench or by a check of the
layout. The status column gives the result of that run in the project's
run records and in the sign-off command's bench check, which runs every
testbench run on the RTL.

2 Findings
==========

The findings are listed in the following table. Sections named in it are
those of the Maipo-MFC Specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The read slot is broadcast at cycle x and the write slot at x+1, but
       the install completes at x+11 at the earliest. A lookup of the same
       key accepted between them hits before the install has completed.
     - medium
     - The target partition keeps the updated words in an install buffer,
       and the write slot is issued in the cycle in which the install
       completes. One install, remove or flush is in progress at a time.
     - ordering run
     - passes
   * - R2
     - A flush that clears one address per free slot gives a torn view. A
       lookup of an entry in bucket 200 whose L2 bit lies in word 10 misses
       on the filter while the bucket still holds it. Holding
       ``lkp_ready`` low instead costs 256 lookup slots.
     - high
     - Each subtable has an enable bit that every slot samples at the
       command register. A flush is accepted only for a disabled subtable
       and clears its macros in the background while lookups skip it.
     - control run
     - passes
   * - R3
     - With every credit held by the action stage, a lone core reset
       restores the credit counter, and the action stage then returns its
       old credits on top, so results are sent into places that do not
       exist.
     - high
     - The result link resets as a pair, with ``rst_n`` also resetting the
       action stage's receive buffer. ``res_credit`` is ignored after the
       reset as the Interface and Register Reference, section 2.3, gives,
       and the counter restarts at 32.
     - core_reset run
     - passes
   * - R4
     - A pipeline stage gated by the previous stage's valid holds a lone
       lookup when the reset is asserted. Its clock is stopped, so the
       synchronous reset does not clear it, and the lookup leaves as a
       result during the sweep.
     - medium
     - Valid bits and every flop that the reset must clear are on ungated
       clocks, or their clock gate is forced open while the reset is
       asserted.
     - core_reset run
     - passes
   * - R5
     - Hits to partitions 0 and 1 in every cycle keep the write port of
       hit-bit macro 0 busy. An APB clear of another word of that macro
       never gets a cycle and ``apb_pready`` stays low, or the clear wins
       and a hit is lost.
     - medium
     - Each hit-bit word has a cleared flag in flops. A clear sets the flag
       without a write, a flagged word reads as zero, and the next hit to
       it writes the whole word with only its own bit.
     - apb_hits run
     - passes
   * - R6
     - A 384-bit mask takes 12 APB writes of at least 15 ns each, so for
       about 180 cycles it is neither old nor new. An install in that
       window hashes under the mixed mask, reports done and can never be
       found.
     - medium
     - Masks and ranks can be written only while their subtable is
       disabled, and other writes end with ``apb_pslverr``. Installs to a
       disabled subtable are rejected.
     - control run
     - passes
   * - R7
     - With the first split of the static drop (1.0% partition, 2.0% top)
       and the top fed at single points on its thin M8 and M9, the top's
       drop at the macro bands' 2.3 W/mm2 is estimated above its share,
       while the partition, fed along its M6 pins, uses little of its 1.0%.
     - medium
     - The split is 0.5% for the partition and 2.5% for the top. The top is
       fed over pad footprints on its M9 straps at the bump pitch derived in
       section 9.3, and its straps are sized for 2.8 W/mm2.
     - IR drop check of the sign-off command on both levels, and an early
       grid-only run of the top with the specification's macro powers
     - partition passes (0.5% share); top open: the sign-off solver reads
       3.32% (VDD) and 4.28% (VSS) with each partition's current loaded at
       its centre line, 1.33% and 1.41% at the worst point outside the
       partitions, and the grid estimate 0.64% and 1.34% (run record 009)
   * - R8
     - Each slice was 16.72 + 14 + 16.72 um, a 14 um channel against the
       specification's 12 um limit, kept for tap rows that the sign-off tap
       distance of 30 um does not need.
     - medium
     - The channels are 12 um and the floorplan script places their taps.
       The channel's pin load and track use are derived in section 7.3.
     - floorplan check script, every gap between macros against 12 um
     - passes: widest gap 12.00 um in the partition, 11.88 um in the top
   * - R9
     - Lookups accepted without a credit overflow the action stage's buffer,
       or wait in a result FIFO and miss the 17-cycle bound. With 16
       credits the loop of at least 17 cycles (12 to the result, 4 in the
       action stage, 1 into the credit register) caps the rate at 16/17, or
       941 lookups per us, against 992. With the later spine register
       stage the loop is 20 cycles (specification section 5.3).
     - high
     - A credit is reserved when a request is accepted. The block grants 32
       credits against the action stage's receive buffer of 32 results, and
       holds no result FIFO.
     - credits run
     - passes
   * - R10
     - A subtable is disabled between the read and write slots of an
       install. The write slot skips it, so an insert that reports done is
       not in the table, or a remove that reports done leaves the old
       signature.
     - high
     - An APB write to ``ENABLE`` is held until the write slot of the
       insert or remove in progress has entered the partition.
     - control run
     - passes
   * - R11
     - Under the port-register rule the registered ``ins_done_ready`` is
       seen one cycle late, so each completion transfers twice, and
       ``ins_ready`` stays high for a cycle after an install is accepted.
     - high
     - The install handshakes are exempt from the rule. ``ins_valid`` and
       ``ins_done_ready`` gate the next state of ``ins_ready`` and
       ``ins_done_valid`` directly, within the 570 ps that remain after the
       400 ps budget and 30 ps of uncertainty.
     - ordering run
     - passes
   * - R12
     - A flush and lookups use the same single-port macros at once. This
       happens when a subtable is enabled during its flush, or when a
       disable lands just after a lookup sampled the subtable as enabled
       and a flush follows at once.
     - high
     - An ``ENABLE`` write that sets the bit of a subtable being flushed ends
       with ``apb_pslverr``. The partition's flush engine waits
       ``FLUSH_DRAIN`` (8) cycles before clearing, so every lookup that
       sampled the subtable as enabled has passed its bucket read.
     - control run
     - passes
   * - R13
     - A 64-bit hit word is read and cleared over a 32-bit APB in separate
       accesses, and a hit that lands between them is lost.
     - medium
     - A read of the low half takes a 64-bit snapshot and clears the word
       in one core cycle, and the high half is returned from the snapshot.
       A hit in the cycle of the snapshot is kept for the next one.
     - apb_hits run
     - passes
   * - R14
     - An insert whose signature is already in the bucket is written to a
       second slot and reports done with that index, but a lookup returns
       the first matching slot, so the new entry is never found.
     - medium
     - The read slot compares the new signature with all four slots. A
       match completes with status exists and the index of the existing
       entry, and nothing is written.
     - ordering run
     - passes

3 Changes After the Review
==========================

Two changes were made to the implementation after the review, both for
layout and neither to ports, pipeline edges or outcomes. They had no
separate review reading. Each is covered by every run of the testbench.

================================ =========================================
Change                           Reason
================================ =========================================
One install buffer in each       The shared buffer drew every subtable's
subtable, in place of one for    filter and bucket words across the
the partition                    partition's cell band (run record 003)
Merge compares the partitions    Less logic after the partitions' answer
in pairs before a register and   pins, against the partition's output
picks the best pair in the next  budget (run record 008). The result
cycle                            still left at edge 12
================================ =========================================

4 Reviews of Later Changes
==========================

Two later changes touch the architecture: a new draw of the hash matrix and
a spine register stage. Each was read as the plan was, by a reader who had
no part in it, working concrete cases through the change, and each finding
was fixed before the layout was rebuilt. The buffer recovery of release
1.1 changes the clocking of the partition's SRAMs and the layout flow, and
was read in the same way after its sign-off. Its open findings are listed
in the README. The base layers of release 1.2 were read in the same way
before their sign-off, the changes of release 1.3 before any build of
them as a whole, and those of release 1.3.1 after its sign-off.

4.1 Hash matrix
---------------

With three ones in every column of every group, the XOR of the bucket bits
equalled the XOR of the signature bits for every key, so a slot carried 31
bits about its key. The signature group was redrawn with a mixed count of
ones by column (specification section 4). The reading worked the rank, the
row weights and XOR depth, the model's own drawing against the package, a
redraw from the specification's text alone, the signature-zero substitution,
the false-candidate rate, every mask of the testbench and the filters. Its
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The testbench still built keys for the old parity. Its filters run
       failed on the new draw (a zero-signature twin built wrong, and a
       case built for one outcome that ended with another).
     - high
     - The testbench steers all 74 rows of the matrix.
     - filters run
     - passes
   * - H2
     - The first redraw (2, 3, 4, 3 ones by column) gave key bits 89 and 213
       identical bucket and signature columns. A key and the key with both
       bits flipped met in one bucket with one signature, so in an
       exact-match subtable the second could never be installed.
     - medium
     - Signature columns take 3, 2, 3, 4 ones. The generator fails if any
       two or three key bits have bucket and signature columns whose XOR
       is zero, and was seen to fail on the first redraw.
     - generator check, collision run
     - passes
   * - H3
     - Section 4.5 stated 32 bits a slot without condition, but a narrow
       mask leaves fewer independent bucket and signature rows (mask
       profile 0 of the testbench has no tap in signature row 1).
     - low
     - Section 4.5 holds the claim to the whole key and states that a
       masked subtable carries the rank of its kept rows, and that the
       block cannot tell a signature collision from a duplicate.
     - none (document)
     - fixed
   * - H4
     - The package and the model were changed in one commit and the
       specification's drawing rule in a later one, so the text alone gave
       the old matrix in between.
     - low
     - The draw's later fix changed the generator, package, model and
       specification in one commit.
     - generator ``--check``
     - fixed


4.2 Spine register stage
------------------------

Each partition's answer enters a spine register beside its pins before the
compares of the merge, and the result leaves at edge 13 (specification
section 8.2). The reading traced a lookup cycle by cycle through the merge,
ran the merge against a reference over 200,000 cycles of ties, misses and
back-to-back lookups, and worked the credits, the hit bits, install
ordering, a core reset in each stage, scan and clock gating, and every
statement of the latency in the documents. Its findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The mixed run with seed 2 read ENABLE as 0xa088 against 0x8088. An
       ENABLE write predicted to fail met the end of a flush, succeeded,
       and the testbench's model kept the old enables. The fault was in
       the testbench (HEAD failed the same way with seed 21), and the
       shift of one cycle moved seed 2 into its window.
     - high
     - The model follows every ENABLE write that ends without an error.
     - mixed run, seeds 1 and 2
     - passes
   * - S2
     - During an ENABLE write the testbench accepted only the old or the
       new set of enables, but the block applies the write one subtable a
       cycle. A lookup in the control run with seed 3 met an intermediate
       set and was failed though right.
     - medium
     - Every intermediate set, in ascending subtable order, is accepted
       during the write.
     - control run
     - passes
   * - S3
     - Section 5.3 left out the cycle from the result register to the
       action stage, so the credit return that keeps full rate was stated
       one cycle too long (17 cycles, where 17 gave 969 lookups per us).
     - medium
     - The loop is 20 cycles, full rate holds with credits returned within
       16 cycles, and the caps with 16 credits are 16/20 and 16/19.
     - workload run
     - fixed

4.3 Buffer recovery of release 1.1
----------------------------------

Release 1.1 changes the layout flow alone: SRAM clocks ahead of the
partition's registers, scan chains regrouped by clock leaf, hold margins
measured against sign-off, delay cells and routed-only padding of the top's
input ports, and no buffering against crosstalk (run record 015). The
reading timed the build of runs 42 and 49 in sessions of one corner on the
sign-off extraction, traced the flow's scripts on concrete inputs, and
checked the figures of the README, the run record and the documents against
the sign-off reports. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - Reading the constraints again keeps the exceptions that the flow sets
       for one repair round. The top's ECO logged hold +11.6 ps with its
       port round's exception still in force, where a fresh session on the
       same extraction read +6.8 ps at FF (the hit-bit write address into a
       register file). The clock tree and global route stages likewise
       reported hold without the input ports.
     - medium
     - Each exception is removed by name after its round. The ECO now logs
       +6.8 ps, and run record 015 marks the earlier figures as port paths
       only.
     - ECO log of the top against a fresh session
     - fixed
   * - B2
     - The SRAM clock lead is aimed at 50 ps at SS, but SRAM input hold
       binds at FF, where the routed leads are 6 to 46 ps (36 to 105 ps at
       SS). The SRAM with the least lead at FF carries the partition's
       worst hold path (``wd_in[62]``, +5.8 ps). The specification and the
       integration notes stated a lead of about 50 ps.
     - medium
     - The documents give the range at both corners. The flow keeps the SS
       aim for release 1.1, since the SRAM inputs are padded to the routed
       margin and carry 20 hold buffers.
     - buffer census, clock tables
     - open
   * - B3
     - Specification section 7.7 said the partitions' registers and the
       top's are clocked together. The top balances each partition pin to
       the latest registers, so the partition's register mean lands 31 ps
       (SS) and 16 ps (FF) ahead of the top's.
     - low
     - Section 7.7 states the offset, which the boundary shares include.
     - buffer census, check-targets
     - fixed
   * - B4
     - The scan regrouping swapped the last two flops of a chain whenever
       the last name held ``sync``, so a chain ending in a synchronizer's
       ``first`` and ``q`` would have ended on ``first``. Its comment also
       said that each chain keeps both end flops, which is not so.
     - low
     - A first stage at the end moves to the head of its chain, as in the
       stitch scripts, and the stage fails if a chain still ends on one. It
       was seen to fail on a list that ends in two first stages. No chain
       of release 1.1 changed.
     - scan order stage, scan shift
     - fixed
   * - B5
     - The partition's 8 ps routed margin was argued from 0.5 ps between
       the flow and sign-off on release 1.0. On release 1.1 the difference
       is 2.5 ps (+8.3 against +5.8 ps), and flat timing reads hold inside
       the block 0.02 ps worse than the block alone.
     - low
     - The settings give both releases' figures. The margin stays.
     - flat timing at FF
     - fixed
   * - B6
     - Input port buffers stand far from their pins. The buffer of
       ``ins_key[116]`` is 122 um from its pin, and the slew at its input
       is 266 ps at SS against 320 ps. The hand-off Liberty gives 152 input
       pins above 20 fF, up to 35.1 fF.
     - low
     - The integration notes give the pin loads. Fixing the buffers at
       their pins is left for a later release.
     - hand-off Liberty
     - open
   * - B7
     - The integration notes named runs 34 and 38 in their power and
       status sections, the port buffer counts differed between the run
       record (922) and the specification (938) without a definition, and
       a build comment said only the top sources the layout settings.
     - low
     - Corrected, with the two counts defined.
     - reading
     - fixed
   * - B8
     - The run record quoted options of the place and route tool outside
       the tools folder and cited the tools' notes by file name.
     - low
     - The record describes the settings and cites Build Tools, section
       3.3.
     - reading
     - fixed
   * - B9
     - The GDS files carry the time at which they were written, so the
       hand-off GDS of a later rebuild cannot be matched to the one that
       sign-off read by checksum. The DEFs match.
     - low
     - The GDS of both levels is written without time stamps. The manifest
       gives each level's GDS checksum, and the hand-off check compares it
       with the hand-off GDS and the built one.
     - hand-off check and its bad case, run record 016
     - fixed

4.4 Base layers of release 1.2
------------------------------

Release 1.2 holds the top's port cells within 10 um of their pins, with a
strip of rows under the north pins, aims the SRAM and register file clock
leads at FF, adds spare cell clusters to both levels, writes the GDS
without time stamps, pins the synthesized netlists by checksum, moves the
procedures that both levels repeated into shared files, and gives double
spacing to the clock nets above the registers. It also adds the checks of
port cells, pin loads, macro clocks, spare reach and crosstalk. The reading
went through every line changed since release 1.1. It ran the port cell,
macro clock and spare reach checks, the net table and glitch estimate of
the crosstalk screen on the partition at SS, and scripts of its own on the
routed trial build of release 1.2, which has the spares, port cells and
leads but not the clock spacing rule, and which has no run number (C10).
The trial build's stage databases, its sign-off extraction and the
partition's sign-off report were compared with the documents, and the DC
transfer of the kit's cell netlists was simulated as ``make noise-margin``
does. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Global placement put 203 of the 453 north input repeaters at y = 170
       to 282 um, over the north partitions and at the north edge, where no
       row lies for the exclusive region to keep them from. The first
       legalization then moved them 11 to 122 um (median 114 um) straight
       down into the spine's top rows, away from their loads, after the
       design repair of the placement stage had timed them at the north
       edge. Specification section 7.6 says that placement puts each
       repeater among its loads.
     - medium
     - Each repeater is placed at the median of its loads in the spine
       before global placement and held there, or the space outside the
       spine's rows is blocked for global placement. Design repair runs
       again after the first legalization. The port cell check reports the
       distance from each repeater to its loads.
     - port cell check, placed database
     - documented: section 7.6 now says that the repeaters stand in the spine's
       top rows below their pins, where the strip wire meets the spine. The
       placement is kept in release 1.2, whose north input paths meet setup and
       hold in sign-off.
   * - C2
     - Section 7.6 says that the north strip holds the port cells and the
       two clock roots and nothing else, but the spare stage puts four
       clusters there (40 cells in the trial build), in rows that the port
       cells fill to 84% where the pins are densest (section 7.6). Cluster 07 ends
       23.6 um from its point, where section 10.4.1 gives 2.4 um. A cell
       that a repair adds for a north port can stand only in the spine, as
       do the five slew buffers that drive ``apb_prdata`` port cells from
       121 to 130 um away.
     - low
     - Section 7.6 names the spare gates of the strip and derives its fill
       with them, or the strip gets no cluster. The floorplan check bounds
       the strip's fill.
     - floorplan check, spare stage log
     - fixed in section 7.6, which names the four strip clusters and derives
       the strip's fill. Section 10.4.1 gives the 23.6 um spread.
   * - C3
     - While the SRAM buffers are chosen one after another, the sampled
       register mean rises from 277.0 to 298.6 ps at SS and from 146.0 to
       157.4 ps at FF, so the first SRAMs are scored against a mean that
       later moves by that much. The routed leads differ from the logged
       placed ones by -16.9 to +13.7 ps at FF and -20.8 to +20.0 ps at SS
       (subtable 2's L3 filter: 53.6 ps placed, 35.2 ps routed at SS). The
       placed SS window starts at 30 ps like the routed one and leaves no
       room for that shift. The top's routed FF window (5 to 50 ps) is
       45 ps wide, so no aim keeps a shift of 25 ps either way, which
       section 7.7 allows, inside it.
     - medium
     - The choice is repeated over all SRAMs against the final mean until
       no buffer changes. The placed window is the routed one narrowed by
       the routing shift at each end (55 to 95 ps at SS), and the top's
       shift is measured and its aim set within the window less that
       shift.
     - macro clock check: the trial build passes with 15.0 to 43.1 ps (FF)
       and 35.2 to 101.0 ps (SS) at the partition, 25.7 to 27.3 and 43.0
       to 44.5 ps at the top
     - open, listed in the README. Release 1.2 meets both windows on its routed
       layouts (section 7.7 and runs 79 and 80), and the iteration against the
       final mean was not built.
   * - C4
     - ``make base-netlist-check`` synthesizes into a folder of its own and
       shows only that synthesis repeats. It does not compare the netlists
       that layout used (those of the trial build match the record,
       ``d327ab96...`` and ``7f353605...``). No DEF or GDS checksum of the
       base layers is committed, and ``make handoff-check`` compares a new
       hand-off with the manifest of the same build, so the rebuild of the
       Maipo-MFC Integration Notes, section 12.2, passes without meeting
       any released checksum.
     - medium
     - The committed record also holds the DEF and GDS checksums of both
       levels of the 1.2 build, and a check compares the flow's own
       netlists, DEFs and GDS with it.
     - base netlist check and its bad cases
     - fixed: ``designs/base_layers.sha256`` records the DEF and GDS checksums
       of both levels from the release run, and ``make base-layers-check``
       compares a build with it (bad case ``base-layers-check-bad``).
   * - C5
     - ``make signoff`` now runs the crosstalk screen, which fails both
       levels of release 1.1 (run record 017) and the trial build's
       partition (919 nets over the bound at SS). No row of the pending
       list names the miss with its figure, so the project's sign-off run
       fails on a check that is not listed.
     - medium
     - A pending row ``crosstalk`` gives both levels' figures until the
       screen passes.
     - ``make signoff``
     - fixed: the pending list holds a row ``crosstalk`` with both levels'
       figures.
   * - C6
     - The glitch estimate holds a quiet net by its driver's resistance
       alone. The 453 north input nets from the strip to the repeaters have
       1.70 to 5.21 kohm of wire (median 1.97 kohm) on the trial build's SS
       extraction, against about 1.8 kohm for the LVT BUFx3 that drives
       them (1.78 ps/fF at SS). A receiver at the far end sees more than r,
       so the statement of section 8.4 that the estimate stands above what
       a receiver sees does not hold for long nets.
     - medium
     - tau takes the resistance from the driver to the farthest load, or
       section 8.4 states that r is the driver end's share and the screen
       judges long nets at their loads.
     - crosstalk screen, crosstalk calibration
     - fixed: circuit simulation found the driver-only estimate under the
       peak on 20 of 127 nets, up to 203 against 176 mV on the partition's
       ``scan_en`` at FF. Each coupling is now held through the driver's and
       the wire's resistance to its node (section 8.4), which bounds every
       simulated case (section 8.4.1, run record 025).
   * - C7
     - Section 8.4 takes the bound from DC margins of gates drawn with one
       three-fin device for each input, in RVT and LVT. The kit's own cells
       have lower margins. Its NAND2x1 reads 232 mV in LVT at SS, and in
       SLVT, which the top uses (17 INVx1 and 3 NAND2x1 in the trial
       build), 195 mV at SS and 233 mV at FF, under the bound's 221 and
       270 mV. LVT NAND3x1 reads 217 and 258 mV. The figures come from
       the kit's cell netlists by the method of the noise margin run.
     - medium
     - The noise margin run reads the kit's cell netlists in every
       threshold voltage in use, and the bound is chosen under the
       smallest margin of the cells that the layouts hold.
     - noise margin run
     - fixed: the noise margin run adds SLVT and a NAND3, its smallest margin
       is 206 mV at SS and 241 mV at FF (SLVT NOR2), and the bound is 0.30 (189
       and 231 mV), also under the kit's SLVT NAND2x1 of 195 mV at SS.
   * - C8
     - An aggressor whose edge the timer does not give is left out of the
       sum without a note. In the trial build's partition 338 nets have no
       edge in the net table: the 244 nets of the scan enable tree, which
       case analysis holds in both modes (644 fF of coupling to other
       nets), and 94 tie nets.
     - low
     - A net without an edge fails the screen unless it is constant in
       every state of the block. The scan enable tree takes the edge of its
       drivers with the case analysis lifted.
     - crosstalk screen and its bad case
     - fixed in part: the screen prints how many neighbours it took as quiet
       and names the first, and section 8.4 states the rule. A net without an
       edge does not fail the screen.
   * - C9
     - Spare flops give the latest register clock arrival of the trial
       build's partition at SS (306.1 ps, against 302.3 ps for the latest
       functional register), where section 10.4.2 puts them within the
       registers' spread. They move the register mean by 0.04 ps at SS and
       0.02 ps at FF, and the tree stage's sample of one register in 16
       differs from the full mean by 0.07 ps, so the port budgets and the
       SRAM leads are not affected.
     - low
     - The tree stage hangs the spare flops on existing leaves only, and
       section 10.4.2 gives the arrivals as measured.
     - sign-off clock figures, macro clock check
     - documented: section 10.4.2 gives the spare flop as the latest SS arrival
       and its share of the view's insertion delay. The tree is unchanged.
   * - C10
     - Sections 10.4 to 10.4.3 of the specification give figures of a 1.2
       trial build that no run of the run table made, and the later trial
       build differs: at the top 326 spares in 30 clusters (2.47%) against
       286 in 26 (2.17%), a cluster spread of 23.6 um against 2.4 um, and
       at the partition a sign-off skew and port skew of 41.5 and 17.8 ps
       against 39.5 and 18.6 ps. Section 10.4.3 still says that the top's
       port cells are not at their pins and that the strip has no rows.
       Section 7.6 refers to section 7.4 for the partition's port cell
       distances, which it does not give (trial build: 17 cells beyond
       50 um, up to 142.3 um on ``scan_en``, and 15 inputs that meet a
       delay cell first). The README says that later commits leave the 1.1
       layouts byte for byte, and cites run record 016 for the crosstalk
       figures of run record 017.
     - medium
     - The trial build is recorded as a run with its record, the figures
       are taken from it, and the stale sentences are corrected.
     - reading
     - fixed: sections 7.4, 7.6 and 10.4 and the README give the figures of
       runs 79 and 80, the release run, and the stale sentences are corrected.
   * - C11
     - ``CROSSTALK_CLOCKS``, ``CROSSTALK_NETS`` and ``CROSSTALK_REPAIR`` in
       make's environment change the route stages, but no stage depends on
       them and the hand-off header names only the commit and the run's
       date, so a database routed under other settings is reused and
       handed off unmarked. ``CROSSTALK_NETS`` names a list from an
       earlier screen, which is not a committed file.
     - low
     - The settings are written to a stamp file that the route stages
       depend on, and into the hand-off header.
     - hand-off header
     - fixed: the settings are fixed values of the flow's settings files, with
       no environment override, so a build depends on committed files alone.
   * - C12
     - Three checks pass on incomplete input. The port cell check lists
       ports without a cell and passes (only ``apb_paddr[1:0]`` may have
       none). The macro clock check passes with any number of macro clock
       pins above zero, so an SRAM that lost its clock is not measured. The
       pin load check takes every Liberty capacitance as fF without reading
       the view's unit.
     - low
     - Each check fails on a port, a macro count or a unit outside what it
       expects, and is seen to fail on such an input.
     - the three checks and their bad cases
     - fixed: the port cell check fails on a port without a cell unless it is
       named unused (seen to fail with the list emptied), the macro clock check
       on a pin count other than 16 (partition) or 4 (top), and the pin load
       check on a view without a capacitance unit (seen to fail on a file
       without one).
   * - C13
     - The GDS of both levels now defines empty structures named
       ``fakeram_256x64``, ``fakeram7_128x64`` and ``fakeregfile_128x64``,
       and its library name is that of the last kit file merged
       (``asap7sc7p5t_28_R`` for the partition, ``asap7sc7p5t_28_SRAM`` for
       the top). A chip merge that keeps the first definition of a name
       would place empty memories. The integration notes call the cells
       empty but do not say that the chip's own layouts must replace them.
       Sign-off DRC and LVS of the trial build's partition pass with them.
     - low
     - The library is named after the level, and the integration notes say
       that the memory structures are placeholders to be replaced.
     - reading, sign-off DRC and LVS
     - fixed: the GDS library takes the level's name, and the integration notes
       (section 13) say that the chip's merge must replace the empty memory
       structures.

4.5 Crosstalk fixes and partition port cells of release 1.3
-----------------------------------------------------------

Release 1.3 counts the crosstalk screen's failures by cause, repairs the
route stages of both levels with the router's crosstalk terms on, adds a
drive floor, doubles the spacing of the top's nets into the partitions'
``cmd_`` pins, puts the top's north port cells in SLVT, holds the
partition's port cells at their pins and gives the partitions' ``rst_n``
an inverter of their own. The reading went through every line changed
since release 1.2. It traced the stage scripts with the stage names that
``open_stage`` hands to the layout settings, and compared the screen
reports of two routed trial builds with those of release 1.2: a partition
with the crosstalk repairs and drive floor but without the held port cells,
and a top on that flow. Neither trial build has a run number. Its findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The crosstalk repairs and the held port cells were built on separate
       branches from release 1.2 and merged unbuilt, so no run has the
       layout of either level as committed. Runs 81 to 85 have the port
       cells without the repairs, and the two trial builds have the repairs
       without the port cells or the top's ``rst_n`` inverter. The flow's
       comments cite run records 021
       (partition settings) and 022 (top settings), which do not exist, and
       two run records carry the number 020.
     - high
     - Both levels are built from the merged flow and recorded as runs.
       The trial builds are recorded with their figures, the port cell
       record takes the next free number, and the citations follow.
     - run table
     - fixed: the trial builds are runs 89 to 103 (run record 023),
       the records are numbered 020 to 023, and release 1.3's
       ``make signoff`` (runs 104 and 105) builds both levels from the
       merged flow
   * - D2
     - The drive floor is a fixed resistance of 7.5 kohm at SS, which every
       x2 cell meets (BUFx2, INVx2 and SDFHx2 in RVT read 7.10 to 7.19 kohm
       in the screen's net table), while the screen's driver cause is an x2
       or smaller cell or R x C over 50 ps. On the trial partition 1,040 of
       the 1,767 nets over the bound at SS have more than 30 um of wire or
       more than 10 fF of load with a driver within the floor (``net1622``, BUFx3
       in LVT at 3.9 kohm, 24.9 fF, 301 mV). Its nets over the bound rose
       from 1,462 to 1,767 at SS and from 989 to 1,231 at FF against
       release 1.2. The top's fell from 2,915 to 1,224, most of that on the
       key broadcast (1,057 to 172), which also gained double spacing.
     - high
     - The floor bounds R x C, with R at most 50 ps over the net's load at
       SS, as the cause rule does, and a run shows its effect on each class
       apart from the spacing.
     - crosstalk screen
     - open
   * - D3
     - The top's route stage opens ``10_clock``, which is named in
       ``crosstalk_repair_stages``, and pads hold to the placed margin
       without turning the terms off, unlike the partition's route stage
       and the change's own description (placed hold on sign-off's timing
       alone). The trial top inserted 1,097 hold buffers in that repair
       under the aim, against 681 for the whole of release 1.2's top.
     - medium
     - ``crosstalk_terms off`` before that repair and ``on`` after it.
     - top route stage log
     - fixed: the top's placed hold repair runs with the terms off. On
       the release candidate that had it on, two HB3 cells on
       ``cfg_rdata[14]`` took the top's output share to 0.658 ns against
       0.600 ns, and with the fix it reads 0.565 ns
   * - D4
     - Both ECO stages open a database named in the list, so each starts,
       ends and reports with the terms on. The partition's round starts when
       hold on the terms is under 8 ps, the routed margin meant for
       sign-off's timing, and its closing figures and ``routed_setup.txt``
       and ``routed_hold.txt`` are terms-on figures (trial partition:
       ``eco: setup -1.0 ps, hold 0.2 ps``). The top's shift ECO runs
       entirely under the aim, because ``13_eco`` is in the list, and its
       ``14_eco_shift.spef``, which the clock report reads with the aim
       off, is written under it. Whether the aim changes the written SPEF
       was not checked. The final databases and views are not affected,
       since the final and fill stages open databases outside the list.
     - medium
     - Each ECO measures, decides and reports with the terms off and turns
       them on for the first hold pass alone, or its figures are named as
       terms-on figures in the run table.
     - ECO logs, run table
     - open
   * - D5
     - The first hold pass pads to 4 ps on the terms before the last
       detailed route, and nothing checks the terms again after it. The
       trial partition's screen reads hold at FF of -0.4 ps with the terms
       (one end, +7.7 ps without), and the trial top +1.6 ps at FF and
       setup at SS of -32.8 ps on 7 ends with the terms, so section 8.4's
       rule that every path meets setup and hold with the terms on still
       fails at both levels. The order of the two margins is right, since
       the terms lower hold slack on the paths that miss.
     - medium
     - The terms-on margin allows for the routing change of the ECO, or a
       last hold pass on the terms follows the route. The pending list
       keeps the figures.
     - crosstalk screen
     - open
   * - D6
     - The flow's terms-on state turns off the layout parts, tight blocks,
       time-check fences and noise cures of the aim, while the screen's
       state keeps every part (its log: parts set apart, none). The comment
       says that the stages time as the screen does, so repairs aim at a
       timing that the screen does not measure.
     - low
     - One setting of the terms serves both, or the difference is stated
       with a run that measures it.
     - crosstalk screen
     - open
   * - D7
     - Section 7.6 said that the north port cells are LVT, and the top's
       placement stage uses BUFx3 in SLVT. The README's SLVT share of the
       top (1.1%) predates them (the trial top's netlist holds 1,082 SLVT
       BUFx3). The drive floor, the
       terms-on repairs, the 4 ps margin and the spacing of the ``cmd_``
       chains are in no section of the specification, although the floor's
       script cites it.
     - low
     - Section 7.6 states SLVT. The rest is written into section 8.4 with
       the figures of the run of D1.
     - reading
     - fixed: section 7.6 states SLVT, section 8.4 gives the floor, the
       repairs, the margins and the spacing with the figures of runs 104
       and 105, and the README gives the top's SLVT share of release 1.3
   * - D8
     - The floor runs before the hold repairs and the ECO, so the cells they
       add escape it. The trial partition's routed layout has 16 nets of
       HB1xp67 in RVT (21.4 kohm) over 10 fF (``net4171`` from
       ``hold4422``, 10.9 fF). Its span is taken from instance origins, so
       an SRAM load counts from the macro's corner, not its pin.
     - low
     - A check holds the routed layout to the floor, and hold cells over
       the load get a buffer. The span is taken from the pins.
     - none
     - open
   * - D9
     - The chain walk takes ``cmd_*``, so ``cmd_valid``, ``cmd_op``,
       ``cmd_select``, ``cmd_subtable`` and ``cmd_index`` are spaced as well
       as the key (2,344 nets on the trial top), and each net is spaced
       whole, with its branches to other loads. Rules are given before the
       first global route, so a net that a later repair or the floor splits
       leaves its new part at default spacing. Port spacing is set off at
       both levels, so that code has no run or check.
     - low
     - The pattern names the pins meant, and the rules are given again to
       the nets that the repairs create, or the specification says which
       nets carry them.
     - crosstalk screen clock and rule tables
     - open
   * - D10
     - The screen judges each level on its own extraction, and the top sees
       each partition as its abstract, so the coupling of the top's north
       M7 wires to the partitions' wires below them is in neither screen.
       Only the cause record said so. Section 8.4 did not.
     - low
     - Section 8.4 states it. A flat screen of one north partition under the
       top's wires would measure it.
     - reading
     - fixed in section 8.4, the measurement open

4.6 SRAM hold, SLVT share and glitch listing of release 1.3.1
-------------------------------------------------------------

Release 1.3.1 pads the partition's SRAM inputs further with the router's
crosstalk terms in a second hold pass of the routed ECO, and the top's fill
stage returns SLVT cells with ample setup slack to LVT until the SLVT share
is 27%. The commits around it calibrate the crosstalk screen's glitch
estimate against circuit simulation and simulate every net that stays over
the glitch bound against the DC noise margins of its receivers (``make
crosstalk-leftovers``). The reading went through every line changed since
release 1.3 and through run records 025 to 027. Its figures come from a
rebuild of commit b83209a outside the run table, whose DEF and GDS of both
levels match the checksums that run record 027 gives, so that its stage
logs and reports are those of the layouts of runs 120 and 121. On that
build the hold cells of the partition's second pass were traced to their
ends in the routed netlist, the top's fill stage database was timed with
the constraints read before and after its extraction, the DC margins of
every input of the cells in both layouts were swept at SS and FF by the
listing's own method, the calibration's glitch cases of the top were
simulated at FF, and the listing and the calibration were run with a
corner for which no extraction was given. The listing was run on one net
and not over the nets of either level. Its findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The partition's second hold pass sets a false hold path to every
       input of a cell whose name holds ``DF``, so its ends are every other
       hold check: all SRAM inputs, the clock gate enables and the output
       ports, not the SRAM data and address pins alone that section 8.4
       and the settings name. In the release layout the pass found 104
       ends under 8 ps with the terms and inserted 92 hold cells (ECO
       log). Traced to their ends, they feed 84 write data pins (57 of
       bucket SRAMs, 27 of filters), 14 address pins on 7 nets, and the
       write enable of subtable 1's L3 filter (``hold5531``). No clock gate
       or port was under 8 ps there, and nothing keeps them out.
     - low
     - The pass now leaves out every input of a standard cell and every
       output port, so that its ends are the SRAM inputs alone, and
       section 8.4 says so. Run from the release build's routed database,
       it found the same 104 ends, inserted the same 92 hold cells and gave
       the release's DEF and GDS checksums (run 124).
     - ECO log and checksums of run 124
     - fixed, layout unchanged
   * - F2
     - The settings and section 8.4 give as the reason for the 8 ps margin
       that the SRAM paths take the most crosstalk of any hold path, 49 ps
       at FF. The screen's endpoint tables of the release read the largest
       change by the terms at FF on a flop's data pin, whose hold slack
       falls from 95.3 to 15.7 ps (``signature1[5]``, 79.6 ps), and at
       most 64.0 ps on an SRAM pin (a filter's ``ce_in``). The rule was
       set for a shift of 4.3 ps between the flow's routed extraction and sign-off's, which
       the settings call a move by the route of the padding. The shift
       applies to flop ends as well: after the pass, 40 SRAM ends read
       under 8 ps with the terms in the screen (least +4.5 ps,
       ``wd_in[25]``), and the worst flop end reads +3.4 ps
       (``buffer_pair[54]``), which keeps the 4 ps margin.
     - low
     - Section 8.4 and run record 026 give the reason as the difference
       between the two extractions, and so does the settings comment.
       Whether flop ends need the same margin is left open.
     - crosstalk screen, endpoint tables at FF
     - documented in section 8.4, run record 026 and the settings, the
       margin of flop ends open
   * - F3
     - The fill stage reads the constraints when it opens its database, reads
       the extraction after them, and ranks the SLVT cells without reading
       the constraints again, unlike the ECO stages. The port budgets then
       count from the register nearest the mean clock arrival without the
       routed wires. Timed both ways on the release's ECO database with the
       terms, 94 of the 3,807 candidates change slack by up to 15.9 ps, and
       the top's worst setup reads -43.5 ps against -39.1 ps. No candidate
       crosses 60 ps, and the same 234 cells are chosen.
     - low
     - The constraints are read again after the extraction, before the
       cells are ranked. Run from the release build's shift ECO database,
       the stage returned the same 234 cells to LVT and gave the release's
       DEF and GDS checksums (run 125).
     - fill stage log and checksums of run 125
     - fixed, layout unchanged
   * - F4
     - The bound of 0.30 (189 mV at SS, 231 mV at FF) lies under the
       margins of the small gates of section 8.4, but the listing's own
       sweep reads lower margins on the low inputs of the top's SLVT gates
       with stacked inputs: 175.1 mV at SS and 202.5 mV at FF on
       ``OR4x1`` input A, 188.1 and 217.0 mV on ``OR3x1`` input A, and
       176.7 mV at SS on ``OA211x2`` input C. 17 inputs of SLVT cells at
       SS and 33 at FF lie under the bound, and the top holds 107 cells
       that have one (OR3, OR4, OR5, OA211, OA33, OA331 and OA332). No
       LVT or RVT input of either layout does (least 218.3 mV at SS). A net under the bound into such an
       input passes the screen, and the listing takes only nets over the
       bound, so it is in neither check. In the release top ``net8305``
       (184.3 mV at SS and 206.3 mV at FF, into an ``OR4x1`` B input of
       175.7 and 202.8 mV) and ``net8890`` (230.7 mV at FF, into an
       ``OR4x1`` D input of 203.2 mV) are such nets. Held low, the
       calibration's decks put their peaks at those pins at 83 and 106 mV
       and at 58 mV, so neither fails.
     - low
     - Each net's estimate is held against the least margin of its
       receivers, which the listing already sweeps, or those SLVT cells
       are kept out of the top. The listing now also simulates every net
       under the bound whose estimate exceeds the least margin of one of
       its receivers, and its table says why each net was taken. Section
       8.4 states the gap and section 8.4.1 the rule.
     - noise margin sweeps of the kit's cells, glitch decks of the two nets,
       the listing of run record 029
     - fixed in the listing
   * - F5
     - The listing and the calibration simulate the corners of the
       extractions that they are given, and pass when nothing is simulated.
       Given the partition's SS extraction alone and asked for FF, with a
       screen folder that did not exist, the listing printed PASS with 0
       nets, exited 0 and wrote no table, and the calibration printed PASS
       with 0 cases. ``make crosstalk-leftovers XTALK_CORNERS=SS`` likewise
       judges SS alone and never reads ``over.FF.tsv``.
     - medium
     - Both now judge SS and FF unless a corner option names others, and
       fail on a corner that is not SS or FF, on a corner without its
       extraction and, as before, on a missing table. Run again on the
       failing case, both fail. A corner whose table lists no net still
       passes, since a level may have no net over the bound.
     - both checks with a missing corner
     - fixed
   * - F6
     - Section 8.4.1 says that the aggressors cross mid-supply within 10 ps
       of one another. A deck whose cells still miss that after its second
       run is judged as it is, and a late aggressor lowers the peak. The
       calibration's table gives the spread but nothing bounds it, and the
       listing's table leaves it out. In the calibration of the release top
       at FF no case ended over 10 ps (at most 9.1 ps).
     - low
     - The listing's table gives the spread of each case, and a case whose
       spread stays over 10 ps fails, in the listing and the calibration.
       Run so on the release partition, the check failed on ``_16677_`` at
       SS, whose aggressors still crossed 10.0 ps apart after the second
       run, and a third run of its deck brought them within 4.1 ps. A deck
       now gets up to three runs, and ``make
       crosstalk-leftovers-spread-bad`` holds that net to one run and must
       see the check fail. Section 8.4.1 states the rule.
     - glitch and listing tables, run record 029
     - fixed
   * - F7
     - On the release top at FF the deck of ``_02728_``, an answer return
       net over the bound that a partition pin drives, stops at 532.5 ps
       with the victim held low because the simulator's time step became
       too small. The calibration and the listing build the same deck and
       both fail on it, so ``make crosstalk-calibrate`` fails on release
       1.3.1 and the listing cannot pass on the top. The other 33 nets of
       the top's calibration at FF stay under their estimates (at most
       0.85 of it). The margin sweeps run a failed deck again with
       trapezoidal steps, but the glitch decks do not.
     - medium
     - Trapezoidal steps, as the margin sweeps use, stopped at the same
       time on this deck, and so did a larger gmin, looser tolerances and a
       lower order, while a step held to 0.5 ps ran it through. A failed deck
       now runs again with the step held to 0.5 ps and then 0.1 ps (which
       the partition's ``_15094_`` at FF needed), and the check fails only
       where every run fails. The deck then reads 245 mV at
       ``_10402_`` B1 against an estimate of 333 mV, and its peaks lie
       within 0.1 mV of a run at 0.2 ps steps.
     - calibration and listing of the top at FF
     - fixed
   * - F8
     - Run record 027 says that the top on the new partition views took 234
       more SLVT cells than release 1.3. Release 1.3's top held 26.9% of
       15,812 cells, about 4,250, and the candidate 4,312 of 15,106, about
       60 more on 706 fewer cells. 234 is the number that the fill stage
       returned to LVT, leaving 4,078 of 15,106 (27.0%). Section 8.4 gave
       the drive floor and the spacing of release 1.3 (runs 107 and 108),
       where the top of release 1.3.1 takes 504 drivers to a stronger
       cell, buffers 185 and spaces 2,536 nets.
     - low
     - Run record 027 and section 8.4 give the figures of the release's
       runs.
     - target check, fill and route stage logs
     - fixed
   * - F9
     - The README, the run table's notes and run record 027 cite run record
       028 for the listing of the nets over the bound, which does not exist
       yet. The README still holds the placeholders ``CI_LINE`` and
       ``LEFTOVERS_LINE``, and says that the changes of release 1.3.1 have
       had no independent reading.
     - low
     - Run record 028 is written with the listing's run, and the README's
       lines follow from it, from CI and from this section.
     - reading
     - fixed

4.7 Remaining checks of release 1.3.2's top
-------------------------------------------

Run record 030 completes the checks that release 1.3.2's top had not run:
its ``--release`` run, the listing of its nets over the glitch bound and
the calibration of the crosstalk screen, with a change to the
calibration's delay sweep. The reading went through that change, run
record 030 and the README, the integration notes and the pending row as
first written, and recomputed every figure that the committed tables of
run record 030 give. It did not run the simulator or the flow. Its
findings are listed in the following table, with the fixes of commit
fa4f149 and of the later run of the calibration in run record 030.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The sweep's late end was compared with its neighbour after the
       refining steps, which lie 10 ps from it. A change growing 0.8 ps
       for each 20 ps step was extended to 300 ps and then passed, with
       its worst at the last step.
     - high
     - The end is judged on the 20 ps grid before the refining steps.
     - a model of the sweep on made-up curves, the calibration run
     - fixed
   * - G2
     - The sweep was extended only while its last step beat the step
       before it by more than 0.5 ps, so a change growing 0.4 ps for each
       step stopped at +100 ps and passed.
     - medium
     - The sweep goes on while its last step is the worst. At 300 ps a
       last step within 0.5 ps of the one before it is taken as decided,
       and section 8.4.1 says so.
     - a model of the sweep on made-up curves
     - fixed
   * - G3
     - The specification did not say that the sweep is extended four steps
       at a time. A refining step below -80 ps ran at -90 ps, outside the
       span that lets a flop aggressor launch, and a flat sweep reported
       -90 ps as its worst offset.
     - low
     - The refining steps stay within the grid's span, and the
       specification gives the four steps.
     - calibration tables
     - fixed
   * - G4
     - Run record 030 and the README counted the listing's 3,777 cases as
       nets. They are 1,873 nets at SS and 1,904 at FF, 2,002 distinct
       nets, and the 175 over a margin are 120 distinct nets.
     - low
     - Both give cases and distinct nets.
     - the listing's table
     - fixed
   * - G5
     - Run record 030 bounded the partition's worst setup stage by the
       slope before its peak, but the peak step is pulled back across,
       where a change can grow faster, and the next step reads nothing.
     - low
     - The record says that the peak between the two steps was not
       resolved and that even the steepest slope seen keeps it under the
       router's figure. A cliff beside the worst step is still refined
       at 10 ps only.
     - calibration table
     - open
   * - G6
     - The record explained the pull-back of ``net321_strip`` at +300 ps
       by its held-rail glitch, whose 306 mV peak stays above mid-supply
       (315 mV at SS).
     - medium
     - The +300 ps deck was run again with its waveforms written. The
       far end stands 63 mV under the rail 300 ps after the stage's
       input switched, and the aggressors take it down by 276 mV. The
       record, the README and the pending row say so.
     - the deck's waveforms
     - fixed
   * - G7
     - The integration notes gave the clock insertion delays as release
       1.3.2's while the README gave them as release 1.3.1's, and no
       record had read them from release 1.3.2's views.
     - low
     - They were read from the hand-off set of release 1.3.2 and equal
       release 1.3.1's. Run record 030, section 4, holds them.
     - hand-off Liberty views
     - fixed
   * - G8
     - Smaller figures were wrong or loose: 11 ps for 10.8 ps, a slope of
       0.9 ps for each ps where the first run read 0.6 to 0.7, the FF
       estimate of ``net8305`` missing, ``load_slew6232`` called an
       output cell, and the -29.7 ps slack cited from no table.
     - low
     - Corrected, and the slack is quoted from the calibration's log.
     - the tables of run record 030
     - fixed
   * - G9
     - Failures were counted by endpoint without corner or check, and the
       delay table gave no verdict, so an undecided stage's 316.2 ps read
       like a result.
     - low
     - Failures and notes name corner and check, and the table gains a
       verdict column.
     - calibration tables
     - fixed
   * - G10
     - The first mid-supply crossing at the receiver also catches a glitch
       that crosses before the victim's own edge, which would then be
       marked as pulled back across. The top's ``credit_return`` stage
       reads 0.0 ps at every step against the router's 46.4 ps, and the
       cause was not traced.
     - low
     - None for the first. For the second, run record 030 shows that the
       stage's net has 0.10 fF of coupling while the router puts 44.6 ps
       on its wire, also with the terms that have no basis in the wires
       left out, and that why the wire-based part puts it there was not
       traced.
     - reading
     - open

4.8 Port window round of release 1.3.3
--------------------------------------

Release 1.3.3 adds a round to the top's functional ECO that sizes the
cells of the input port paths for SS setup and FF hold with the crosstalk
terms together (run record 031). The reading went through the round's
commits (ef8d26e, 342836b, 511bbe4), the ECO, the settings and run record
031, the ECO and fill logs and the crosstalk screen of run 136 against
release 1.3.2's, and read the held routing of run 136's routed databases
without timing them. It ran no flow stage, no timing and no port cell
check. Its findings are listed in the following table. Those that change
the layout stay open in release 1.3.3. A trial of the fixes of H1, H3, H5
and H6 together (run 139) read the top's screen worse than release 1.3.3,
since the reroute after the round (H2) moved the paths by more than the
fixes gained, and they were not kept (run record 031). Release 1.5
replaced the round by one that changes threshold voltages alone, so that
no wire moves, on an extraction equal to sign-off's (commit ab8fd7b, run
record 033), which closed H1 to H10 there. Release 1.6 freezes the top at
release 1.3.3 and runs its flow, this round included, on the ECO top (run
record 034), so H1 to H10 are open in release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - The layer hold spans a net's lowest to highest layer, which for
       pin access is M2, so 105 of the 115 held nets are held to M2 to
       M7, the whole signal range. ``net309_strip`` went from 109 um of
       M5 and 74 um of M7 to 2 um and 159 um.
     - high
     - Hold the layers that carry most of the length, or leave in place
       the wires of nets whose only change is a cell swapped in place.
     - reading of the routed databases
     - open in release 1.6; fixed in release 1.5: no net is held, as no wire moves
   * - H2
     - The script's list of changed nets leaves out cells swapped in
       place and sizes tried and put back, and the router took out 185
       more wires than the 126 counted. Nothing times the port ends again
       after the final route. 164 nets differ from release 1.3.2 by more
       than 1 um on a layer.
     - high
     - Try sizes before the incremental session opens and apply only the
       chosen ones, count the master in the list, and time the port ends
       after the route, undoing a change that made an end worse.
     - ECO log, routed databases
     - open in release 1.6; fixed in release 1.5: the round moves no wire, and the ECO keeps
       the layout before it where it leaves either worst slack lower
   * - H3
     - The score takes any change that raises the smaller of the two
       terms, so a passing side can be spent. ``install_key[322]`` met
       both checks in release 1.3.2 (+14.8 and +7.0 ps) and misses FF
       hold at -1.7 ps after its repeater grew; ``install_key[364]`` went
       from +5.9 to -8.5 ps of setup.
     - high
     - Refuse a change that takes either slack below its target where it
       met it, and judge the ends on the route that follows (H2).
     - screen of run 136
     - open in release 1.6; fixed in release 1.5: a swap takes neither slack below its
       target, or below its own value where it missed
   * - H4
     - The gap between the flow's extraction and sign-off's is no
       constant. At the ``install_key`` ends that the round left it runs
       from +39.9 to -25.6 ps of setup, so the round works on ends that
       pass by 60 ps and leaves others that fail.
     - medium
     - Fix H2 first, then measure the gap again by group. The texts no
       longer call it fixed.
     - screen of run 136
     - open in release 1.6; fixed in release 1.5: the top is extracted as sign-off extracts
       it
   * - H5
     - The cells to size are taken from the worst path to an end from any
       start, not from the ports, so a reset path into ``credit_return``
       could be sized to the port targets, and an end with no path on one
       side would stop the stage.
     - medium
     - Take paths from the group's ports and skip an empty result.
     - reading
     - open in release 1.6; fixed in release 1.5: paths from the group's ports, an empty
       result skipped
   * - H6
     - The north inputs' repeaters are dont-touch, so the round takes
       them for port cells, caps them at the group's port sizes and at
       the free sites beside them. ``input321_repeater`` stopped at
       BUFx6f, short by 4.2 ps.
     - medium
     - Take a port cell by its connection to a port.
     - ECO log
     - open in release 1.6; closed in release 1.5: the round no longer sizes
   * - H7
     - 138 lookup ends whose only sizeable cell is the port cell stay
       under the hold target in every round, although the screen passes
       them, so the round's stop rule cannot be met in that group.
     - medium
     - Report such ends once and set the lookup hold target to what the
       ECO's padding leaves.
     - ECO log
     - open in release 1.6; fixed in release 1.5: targets of 1 ps on sign-off's extraction,
       the ends left reported once
   * - H8
     - Held nets stay held in the final database, 115 of them, some to M2
       to M4, so a later repair or metal-only change must keep to them.
     - low
     - Hold only nets that are routed again, and release the holds after
       the route.
     - routed databases
     - open in release 1.6; fixed in release 1.5: no net is held
   * - H9
     - The free room beside a port cell ignores a neighbour that already
       overlaps it, blocks, blockages and the strip's edge, and takes 2
       um where it finds no cell. No case arose in run 136 (moves of at
       most 0.6 um).
     - low
     - Take the room from the row's extent and any overlap as none.
     - reading, run 136
     - open in release 1.6; closed in release 1.5: the round no longer sizes
   * - H10
     - Candidates include cells of about 21 kOhm at SS, above the drive
       floor's 7.5 kOhm. In run 136 they drive nets of 3 um or less and
       the electrical check passes.
     - low
     - Leave out candidates above the floor on nets that it covers.
     - run 136
     - open in release 1.6; closed in release 1.5: a swap keeps the cell's size
   * - H11
     - The delay cells are free for the round only because the repair
       branch before it frees them. If that branch were skipped the round
       would use cells under dont-use.
     - low
     - Freed before the round, which changes no layout where the
       repair branch ran, as it does at every build so far.
     - reading
     - fixed
   * - H12
     - The first commit of the round called a router-specific command
       from a layout script.
     - low
     - The call moved behind the router settings (511bbe4).
     - reading
     - fixed
   * - H13
     - Run record 031 gave 8 threads, 126 rerouted nets, the wrong mode's
       SS hold and the two new misses as extraction gaps, and the texts
       said rerouted nets keep their layers and cells their kind.
     - low
     - Corrected in run record 031, specification section 8.4 and the
       comments (f1912e7).
     - reading of the logs
     - fixed
   * - H14
     - The script's banner and opening comment broke the Style rules.
     - low
     - Shortened (f1912e7).
     - reading
     - fixed

4.9 APB crossing under a reset of one domain
--------------------------------------------

Release 1.4 changes the APB crossing of the top (Maipo-MFC Specification,
section 2.3). Four faults were seen at the ports of ``mfc_top`` with each
reset applied alone in mid-access, A1 to A4 below. The mended RTL (commit
011d6e1) was then read cycle by cycle against the Interface and Register
Reference, sections 2.6, 3.6, 4, 5 and 6, and the specification, sections
2.1, 2.2, 3.5 and 6.3, in a reading that had no part in the change. Every
finding was simulated in a bench of its own (A5 to A7) and fixed in commit
3d0d346. The testbench's new runs then found A8. That reading found the
waiver of the qualified words true of the mended RTL and both synchronized
levels that it added sound.

A9 was found at the ports of release 1.4 and mended in commit d55bc62,
which also takes the APB reset register out of the core. The mend was read
in the same way, in a reading that had no part in it, against the same
sections and a bench of its own that sweeps the fall of ``apb_rst_n`` over
each kind of access with masters that leave at the first to the sixth
edge after it. It found no fault in the RTL, the crossing reason of the
taken flag true, and four faults in the documents' new text, all fixed
before release: the fourth edge at which ``apb_pready`` can still be high,
the lost bound on the lookup slot, the release 1.4 conditions left in the
README, and no minimum width of a reset applied alone. Neither reading
judged metastability beyond the synchronizers' one-cycle uncertainty, and
neither ran gate-level simulation or a crossing tool.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 14 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A1
     - After an APB reset the first access takes the acknowledge of the
       access that the reset cut, which the core was still finishing (an
       ``ID`` read returns 0 without error, a ``RANK`` write is lost).
     - high
     - A busy level from the core into the APB domain. The slave raises a
       request only when the acknowledge and the busy level are both seen
       low.
     - apb_cut_access part of the reset_cuts run
     - fixed
   * - A2
     - An APB reset between a setup phase and its access edge writes the
       idle bus into a register, because the request words followed the
       bus at every edge.
     - high
     - The request words are loaded from the setup phase's port
       registers, held, and the request rises one edge later.
     - apb_cut_setup part of the reset_cuts run
     - fixed
   * - A3
     - A read whose acknowledge is crossing when ``rst_n`` acts ends with
       ``apb_pready``, no error and data 0, because the reset cleared the
       response words with the acknowledge.
     - high
     - The response words have no reset and are loaded one edge before
       the acknowledge. A raised acknowledge is kept through the reset
       while the request is high.
     - core_cut_access part of the reset_cuts run
     - fixed
   * - A4
     - An APB reset that cuts a low-half hit-bit read loses the word's
       hits, which the snapshot had cleared.
     - high
     - The core gives the snapshot back to the word through the write
       port when the master did not take the answer (A9).
     - apb_cut_hits part of the reset_cuts run
     - fixed
   * - A5
     - A core reset that acts one core cycle after a mask or rank write
       leaves for the partitions lets the write through, while an APB edge
       sees the reset before the acknowledge, and the access ends with
       ``apb_pslverr``.
     - medium
     - The slave ends an access on a core reset only once two of its
       edges have seen the reset, by when the kept answer is always seen.
     - core_cut_access part of the reset_cuts run
     - fixed
   * - A6
     - With a hit in every cycle to other words, a snapshot being given
       back never finds the write port, and every later APB access waits
       behind it.
     - medium
     - The return takes one lookup slot, so a cycle without a result
       reaches the write register within the pipeline's depth.
     - apb_cut_hits part of the reset_cuts run
     - fixed
   * - A7
     - A random power-up state can hold the core in an answer of a
       low-half read through its reset and then give back a snapshot that
       no read took.
     - low
     - The core reset clears the flag that marks a low-half read. The
       integration notes ask for both resets at power-up.
     - simulation from a forced power-up state, outside the testbench
     - fixed
   * - A8
     - A master that ``apb_rst_n`` pulls off the bus in the cycles before
       the slave's own reset acts takes no ``apb_pready``, but the slave
       dropped its request as if the answer had been taken, so the core
       kept the low-half snapshot cleared and its hits were lost.
     - high
     - The slave drops the request only when its port registers show the
       transfer, and otherwise leaves it to its own reset (commit
       fa0cf8a).
     - apb_cut_hits part of the reset_cuts run
     - fixed
   * - A9
     - A master that completes a low-half read at an edge of ``apb_clk``
       after ``apb_rst_n`` falls, later than the first but before the
       slave's own reset acts, takes its hits, but the core took the answer as
       discarded, because it judged delivery by the order in which it saw
       the APB reset register and the request fall, and the next snapshot
       of the word reported the hits again.
     - high
     - The slave sets a taken flag, which has no reset, at the edge at
       which the master completes the transfer, and drops the request one
       edge after its own reset acts, so the flag is final one edge before
       the request falls. The core gives the snapshot back only when the
       flag is low, and no longer samples the APB reset (commit d55bc62).
     - apb_late_master part of the reset_cuts run
     - fixed
