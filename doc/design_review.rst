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
       action stage's receive buffer. ``res_credit`` is ignored from the
       reset until the initialization sweep ends, and the counter restarts
       at 32.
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
       941 lookups per us, against 992.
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
cycle                            still leaves at edge 12
================================ =========================================
