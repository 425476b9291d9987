==========================================
Maipo-MFC Interface and Register Reference
==========================================

.. ---------------------------------------------------------------------------
.. interface.rst  ports, registers and ordering of Maipo-MFC
.. ---------------------------------------------------------------------------

1 Conventions
=============

Every port of the block is sampled and driven at the rising edge of its
clock. A transfer on a valid/ready pair happens at a rising edge at which
both signals are high. Edges of ``clk`` are numbered from the edge at which a
lookup request transfers (edge 0). All indices are binary and bit 0 is the
least significant bit.

An entry index is 14 bits wide and is formed as
``{partition[1:0], subtable[1:0], bucket[7:0], slot[1:0]}``. A global subtable
number is ``{partition[1:0], subtable[1:0]}`` (0 to 15).

The block is configured with ``SUBTABLES`` subtables per partition. The
figures below are given for ``SUBTABLES`` = 4. With ``SUBTABLES`` = 3,
subtable 3 of each partition is absent: its enable bit reads 0 and cannot be
set, its configuration words end with an error, and installs to it are
rejected.

2 Top-Level Ports
=================

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed in the following table.

================== ===== ==================================================
Port               Dir   Function
================== ===== ==================================================
``clk``            in    core clock, 1.0 GHz
``rst_n``          in    core reset, asynchronous input, active low
``apb_clk``        in    APB clock, 200 MHz, asynchronous to ``clk``
``apb_rst_n``      in    APB reset, asynchronous input, active low
``scan_en``        in    scan shift enable, 0 in functional operation
``scan_in[39:0]``  in    scan chain inputs
``scan_out[39:0]`` out   scan chain outputs
================== ===== ==================================================

Scan chains 0 to 31 run through the partitions (chain ``8p + c`` is chain
``c`` of partition ``p``), chains 32 to 38 through the core-domain flops of
the top and chain 39 through the APB-domain flops. In functional operation
``scan_en`` must be 0 and ``scan_in`` is ignored.

2.2 Lookup request port
-----------------------

The lookup request port follows.

================== ===== ==================================================
Port               Dir   Function
================== ===== ==================================================
``lkp_valid``      in    request valid
``lkp_ready``      out   block can take a request at this edge
``lkp_key[383:0]`` in    key: metadata [31:0], L2 [159:32], L3 [319:160],
                         L4 [383:320]
``lkp_tag[15:0]``  in    tag, returned unchanged with the result
================== ===== ==================================================

``lkp_ready`` is low during a core reset, the initialization sweep and the
cycle after it, in each cycle whose slot an install takes (two per insert or
remove), and whenever no result credit can be reserved for a new request.
It may also be low for one cycle when exactly one credit is left, counting a
credit returned at edge r as free from edge r+2, and it is low for one cycle
when an APB reset discards the answer of a low-half hit-bit read (section
5). ``lkp_key`` and ``lkp_tag`` are only sampled at a transfer.

2.3 Result port
---------------

The result port is credit controlled. The action stage holds a receive
buffer of 32 results, and the block starts with 32 credits after a core
reset.

=================== ===== =================================================
Port                Dir   Function
=================== ===== =================================================
``res_valid``       out   one result in this cycle
``res_hit``         out   a subtable matched
``res_index[13:0]`` out   entry index of the best-ranked match, 0 on a miss
``res_tag[15:0]``   out   tag of the request
``res_credit``      in    one credit returned at this edge
=================== ===== =================================================

Results leave in request order. A request that transfers at edge t has its
result on the port in the cycle that starts at edge t+13, and ``res_valid``
is sampled high at edge t+14. The latency is 13 cycles, against the
specification's bound of 17, and does not depend on traffic or credits.

A credit is reserved when a request transfers and is spent when its result
leaves. A result therefore never waits, and the block holds no result FIFO.
``res_credit`` high at an edge returns one credit. After a core reset,
``res_credit`` is ignored at every edge before the first edge at which
``lkp_ready`` is sampled high, so that credits held across the reset are
not counted twice. The block never has more than 32 results outstanding
that the action stage has not returned. A credit returned 4 cycles after
its result closes the loop in 20 cycles, below 32, and credits do not limit
the rate at one request per cycle.

2.4 Install port
----------------

Installs arrive from the flow-offload engine on the following ports.

===================== ===== ===============================================
Port                  Dir   Function
===================== ===== ===============================================
``ins_valid``         in    install request valid
``ins_ready``         out   block can take an install at this edge
``ins_op[1:0]``       in    0 insert, 1 remove, 2 flush, 3 reserved
``ins_subtable[3:0]`` in    global subtable for insert and flush
``ins_key[383:0]``    in    key of an insert
``ins_index[13:0]``   in    entry to remove
===================== ===== ===============================================

One install is in progress at a time. ``ins_ready`` is high only when no
install is in progress, the sweep is over, and the completion of the last
install has transferred. It is low in the cycle that follows a transfer,
and while an ``ENABLE`` write is being applied. ``ins_op``,
``ins_subtable``, ``ins_key`` and ``ins_index`` are only sampled at a
transfer, and ``ins_valid`` may fall before one.

2.5 Install completion port
---------------------------

Each install ends with exactly one completion.

========================== ===== ==========================================
Port                       Dir   Function
========================== ===== ==========================================
``ins_done_valid``         out   completion valid
``ins_done_ready``         in    offload engine takes the completion
``ins_done_status[1:0]``   out   outcome, see the next table
``ins_done_index[13:0]``   out   entry index, see the next table
========================== ===== ==========================================

The outcomes are listed below.

====== ========== =========================================================
Code   Name       Meaning and ``ins_done_index``
====== ========== =========================================================
0      done       insert: written to the first empty slot, index of that
                  slot. Remove: slot cleared, index as requested. Flush:
                  subtable cleared, index 0.
1      full       insert: all four slots of the bucket hold other
                  signatures, nothing written, index 0
2      rejected   insert or remove to a disabled or absent subtable,
                  flush of an enabled or absent subtable, remove of an
                  empty slot, reserved ``ins_op``. Nothing written,
                  index 0
3      exists     insert: a slot of the bucket already holds the key's
                  signature, whether or not the bucket is full. Nothing
                  written, index of that slot
====== ========== =========================================================

``ins_done_valid`` stays high, with status and index unchanged, until it
transfers. The install handshakes are exempt from the rule that inputs enter
a flop through at most a buffer: ``ins_valid``, ``ins_op`` and
``ins_done_ready`` gate the next state of ``ins_ready``, ``ins_done_valid``,
the install sequencer and ``lkp_ready`` directly, so that each install and
each completion transfers exactly once and the read slot can take the next
lookup position. The 400 ps budget leaves 570 ps for this logic.

2.6 APB port
------------

The APB3 slave runs on ``apb_clk``. Its ports are listed in the following
table.

===================== ===== ================================================
Port                  Dir   Function
===================== ===== ================================================
``apb_psel``          in    slave selected
``apb_penable``       in    access phase
``apb_pwrite``        in    1 write, 0 read
``apb_paddr[11:0]``   in    byte address of a 32-bit word, bits 1:0 ignored
``apb_pwdata[31:0]``  in    write data
``apb_prdata[31:0]``  out   read data, valid with ``apb_pready``
``apb_pready``        out   high for one cycle at the end of each access
``apb_pslverr``       out   access failed, valid with ``apb_pready``
===================== ===== ================================================

Every access is carried into the core domain and back, which takes several
``apb_clk`` cycles. One access is in progress at a time, as APB3
allows. A write returns zero read data. An access that ends with
``apb_pslverr`` returns zero read data and writes nothing.

3 Operation
===========

3.1 Lookup
----------

For each enabled subtable, the key is masked (a mask bit of 1 keeps the key
bit), hashed as the specification gives, and probed. A lookup hits in a
subtable when the metadata filter bit, the L2 filter bit and the L3 filter
bit of its masked key are set and a slot of its bucket holds its signature.
The result is the hit of the subtable with the lowest rank value. Equal
ranks go to the lower global subtable number. A disabled subtable never
hits. ``res_index`` names the matching slot. The block does not compare
keys, so a hit is a candidate for the action stage to verify.

The filter bits of a subtable are shared by all its entries, and a remove
leaves them set. A lookup therefore passes a filter whose bit any entry has
set, and the signature compare decides the hit.

3.2 Insert
----------

An insert takes two lookup slots. For an insert that transfers at edge i,
``lkp_ready`` is sampled low at edge i+1 (the read slot) and at edge i+12
(the write slot), and ``ins_done_valid`` is first sampled high at edge i+13.
The write slot
is taken whatever the read slot found. The read
slot reads the key's filter words and bucket. If a slot of the bucket holds
the key's signature, the insert completes as exists. Otherwise the lowest
empty slot is chosen, or the insert completes as full. The write slot sets
the metadata filter bit, the L2 and L3 filter bits and writes the signature
to the chosen slot. An insert or remove to a disabled or absent subtable, a
flush of an enabled or absent subtable and a reserved ``ins_op`` complete as
rejected with ``ins_done_valid`` first sampled high at edge i+3, and of
these only the insert or remove takes a lookup slot position (the read
slot's, which is not used). An accepted flush takes no lookup slot.

3.3 Remove
----------

A remove names an entry by ``ins_index`` (``ins_subtable`` is ignored) and
also takes a read slot and a write slot. If the slot holds a signature, the
write slot clears it and the remove completes as done. Filter bits stay set,
which costs only a later bucket read. An empty slot completes as rejected.

3.4 Flush
---------

A flush clears every bucket and filter bit of one disabled subtable. It
takes no lookup slot. The subtable's macros are cleared in the background
while lookups skip the disabled subtable. For a flush that transfers at
edge i, ``ins_done_valid`` is first sampled high at edge i+281. Clearing starts only after every lookup that sampled
the subtable as enabled has passed its bucket read. A flush of an enabled
subtable completes as rejected.

3.5 Subtable enable, mask and rank
----------------------------------

Every slot samples the enable bits when it enters the partition and sees the
same state of each subtable at every stage. A disabled subtable answers no
lookup and reads no macro. Masks and ranks can be written only while their
subtable is disabled, and can be read at any time. A core reset clears the
enables, and masks and ranks keep their values through it. Masks and ranks
have no reset value and must be written before a subtable is first enabled.

3.6 Hit bits
------------

Each entry has a hit bit, set when a result reports that entry as a hit.
The 16,384 bits are read over APB as 256 words of 64 bits, word
``index[13:6]``, bit ``index[5:0]``. A read of the low half of a word takes
a snapshot of all 64 bits and clears the word in one core cycle, and
returns bits 31:0. A read of the high half returns bits 63:32 of the
snapshot. Every hit is reported by exactly one snapshot. A hit whose bit is
set in the cycle of the snapshot is kept for the next one.

4 Ordering and Conflicts
========================

Requests can meet on one address or resource in the cases listed below,
with the outcome of each. Edges are those of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Insert or remove against a lookup of the same entry
     - A lookup that transfers before the first edge at which
       ``ins_done_valid`` is sampled high sees the table as it was before
       the install. A lookup that transfers at that edge or later sees the
       whole install. No lookup sees part of an entry.
   * - Two installs into one bucket or filter word
     - The second read slot follows the first write slot, so it sees the
       first install in full.
   * - Insert of a key whose bucket and signature in the subtable equal
       those of an entry already there, whether the masked keys are equal
       or differ
     - Completes as exists with the index of that entry, and writes
       nothing. The block cannot tell a signature collision from a
       duplicate. Where the masked keys differ, the new key's filter bits
       are not set, so a later lookup of it misses at the first of its
       filter bits that no entry has set. If all three are set, it hits the
       earlier entry, and the action stage's key compare rejects the hit.
   * - Lookup of a key that agrees with an entry of a subtable in every
       hash group but one
     - A different metadata, L2 or L3 index ends the probe of that subtable
       at its filter, unless another entry has set the same bit. The probe
       then goes on and hits the entry's slot, a candidate that the action
       stage rejects. A different bucket or signature ends the probe at the
       signature compare, which hits only where a slot of the bucket read
       holds the key's signature.
   * - Insert into a full bucket that holds the key's signature
     - Completes as exists, because the signatures are compared first.
   * - Remove of an empty slot
     - Completes as rejected.
   * - Flush while lookups flow
     - The subtable must be disabled. Lookups skip it from the cycle in
       which the disable takes effect and lose no slot. Its entries miss
       until it is enabled again.
   * - ``ENABLE`` write during an insert or remove
     - The APB write is held until the install's write slot has entered
       the partition. The install completes as it would have without the
       write.
   * - ``ENABLE`` write during a flush
     - Applied at once if it leaves the bit of the subtable being flushed
       clear. If it sets that bit, it ends with ``apb_pslverr`` and no
       enable changes. The flush counts as in progress until its completion
       is raised.
   * - Mask or rank write to an enabled subtable
     - Ends with ``apb_pslverr``, and nothing changes.
   * - Mask or rank write to a subtable being flushed
     - Written, because the subtable is disabled. The flush clears only the
       filters and buckets.
   * - Mask or rank access and the start of a flush, on the partitions'
       configuration port in one cycle
     - The flush goes first and the access follows one cycle later. Both
       take effect.
   * - Insert to a subtable disabled after its read slot
     - Cannot happen, see the ``ENABLE`` write during an insert.
   * - Hit and low-half read of one hit-bit word in one cycle
     - The hit is either in the snapshot or stays set for the next one, and
       is never lost.
   * - Hits to one hit-bit macro in every cycle while APB reads other words
       of it
     - No effect on APB, because reads and clears take no write cycle.
   * - Remove or flush of entries whose hit bits are set
     - The hit bits stay set. A hit bit belongs to an index, and a later
       entry at that index reports the earlier entry's unread hits until
       its word is read.
   * - Credit returned while the counter is full
     - Cannot happen, because at most 32 results are outstanding.
   * - APB access during a core reset or sweep
     - Ends with ``apb_pslverr`` and read data 0, and writes nothing.

5 Resets
========

The following table gives the effect of each reset alone.

=============== ===========================================================
Reset           Effect
=============== ===========================================================
``rst_n``       Every lookup and install in flight is dropped without an
                answer, including a completion that has not transferred.
                ``lkp_ready``, ``ins_ready``, ``ins_done_valid`` and
                ``res_valid`` are low while it is asserted. The credit
                count returns to 32 and ``res_credit`` is ignored as section
                2.3 gives, so the action stage must reset its receive
                buffer with the block. Enables and counters clear. The
                sweep then clears every bucket and filter (at most 300
                cycles) and every hit bit. ``ins_ready`` rises when it ends
                and ``lkp_ready`` one cycle later. An APB access that the
                core answered before the reset acts ends with that answer.
                Any other APB access in progress at the reset ends with
                ``apb_pslverr`` and read data 0, and writes nothing.
``apb_rst_n``   The APB slave returns to idle and ends any access in
                progress. An access cut before its access phase is
                performed as set up or not at all. The core finishes an
                access that it has started, and the next access waits until
                it has. An answer is delivered when the master completes
                its transfer, at a rising edge of ``apb_clk`` with
                ``apb_psel``, ``apb_penable`` and ``apb_pready`` high, and
                discarded otherwise, at whichever edge the master leaves.
                The hits of a low-half hit-bit read whose answer is
                discarded stay in the word for its next low-half read, and
                until then a high-half read of the word ends with
                ``apb_pslverr``. Such a discard also holds ``lkp_ready`` low
                for one cycle, within 40 ``clk`` cycles after ``apb_rst_n``
                falls. Core registers and the table are unaffected, and
                traffic is otherwise unaffected.
=============== ===========================================================

Each reset is an asynchronous input, sampled in its own domain by a
two-flop synchronizer and then applied synchronously. ``apb_rst_n`` acts
two to three ``apb_clk`` cycles after the pin changes. The core reset also
passes the top's reset register, so it acts three to four ``clk`` cycles
after ``rst_n`` changes, and ``lkp_ready`` is first sampled low at the fifth
edge after the pin falls. A lookup or install that transfers in those
cycles after ``rst_n`` falls is dropped like any other in flight. The slave
ignores the bus while ``apb_psel`` is low, so a master may drop its access
at any edge after ``apb_rst_n`` falls. ``apb_pready`` can still be high
until the edge at which the slave's reset acts, the third or fourth rising
edge of ``apb_clk`` after the pin falls, and an access that the master
completes at any of them is delivered with its answer. Each reset applied
alone must be held low for at least two cycles of its own clock, so that
its synchronizer is sure to see it. After ``apb_rst_n`` rises,
``apb_psel`` may first be sampled high at the fourth rising edge of
``apb_clk``. An access whose ``apb_psel`` is sampled high at an earlier edge
can be lost, and ``apb_pready`` is then not raised for it. After ``rst_n``
rises, the first install and the first lookup are governed by ``ins_ready``
and ``lkp_ready`` alone, and each can transfer at the first edge at which
its ready is sampled high.

6 Registers
===========

The register map follows. An access to a reserved address ends with
``apb_pslverr``, and so does a write to a read-only register. The reserved
addresses are 0x018 to 0x3FC, and offsets 0x34 to 0x3C of each subtable's
configuration block, ``0x400 + 0x100 p + 0x40 s``.

========== ============== ===== ===========================================
Address    Name           Type  Contents
========== ============== ===== ===========================================
0x000      ``ID``         RO    0x4D46_4301
0x004      ``STATUS``     RO    bit 0 insert, remove or flush in progress
                                (from its transfer until its completion
                                transfers), bit 1 flush in progress (from
                                the cycle after its transfer until its
                                completion is raised), bits 7:4 subtable
                                being flushed while bit 1 is set, 0
                                otherwise
0x008      ``ENABLE``     RW    bit s: global subtable s enabled. Bits
                                of absent subtables and bits 31:16 are
                                ignored
0x00C      ``CONFIG``     RO    bits 3:0 ``SUBTABLES``, bits 7:4
                                partitions (4), bits 15:8 credits (32)
0x010      ``LOOKUPS``    RO    lookups accepted since core reset, wraps
0x014      ``HITS``       RO    results with ``res_hit`` since core reset,
                                wraps
0x400      ``MASK``       RW    ``0x400 + 0x100 p + 0x40 s + 4 w``, w 0 to
                                11: mask bits ``32w+31`` to ``32w`` of
                                subtable s of partition p
0x430      ``RANK``       RW    ``0x430 + 0x100 p + 0x40 s``: bits 3:0
0x800      ``HIT_BITS``   RO    ``0x800 + 8 word``: low half, snapshot and
                                clear. ``0x804 + 8 word``: high half of the
                                snapshot
========== ============== ===== ===========================================

A high-half read whose word is not that of the latest low-half read, or
with no low-half read since the core reset or since a low-half read whose
answer an APB reset discarded, ends with ``apb_pslverr``. An
``ENABLE`` write is applied one subtable at a time (one cycle each), and
each subtable's enable changes in the partition and in the top in the same
slot position.

7 Partition Ports
=================

The partition ``mfc_partition`` is hardened once and placed four times. Its
ports are listed below. Every input enters a register and every output
leaves one.

====================== ===== ==============================================
Port                   Dir   Function
====================== ===== ==============================================
``clk``                in    core clock
``rst_n``              in    synchronous reset from the top, active low
``cmd_valid``          in    a slot for this partition
``cmd_op[2:0]``        in    0 lookup, 1 insert read, 2 insert write,
                             3 remove read, 4 remove write, 5 to 7 no-op
``cmd_select``         in    the slot is for this partition
``cmd_subtable[1:0]``  in    subtable of an install slot
``cmd_key[383:0]``     in    key
``cmd_index[9:0]``     in    ``{bucket, slot}`` of a remove
``cfg_valid``          in    configuration access
``cfg_select``         in    the access is for this partition
``cfg_write``          in    write
``cfg_addr[5:0]``      in    ``{subtable[1:0], word[3:0]}``
``cfg_wdata[31:0]``    in    write data
``cfg_rdata[31:0]``    out   read data
``rsp_valid``          out   answer valid
``rsp_hit``            out   lookup hit
``rsp_rank[3:0]``      out   rank of the hit's subtable
``rsp_index[11:0]``    out   ``{subtable, bucket, slot}``
``rsp_status[1:0]``    out   install read slot outcome, as
                             ``ins_done_status``
``scan_en``            in    scan shift enable
``scan_in[7:0]``       in    scan chain inputs
``scan_out[7:0]``      out   scan chain outputs
====================== ===== ==============================================

A slot that enters the command register at partition edge c is answered at
edge c+8. Lookup slots are answered with ``rsp_hit``, ``rsp_rank`` and
``rsp_index``. Read slots are answered with ``rsp_status`` and, for done and
exists, ``rsp_index``. Write slots are answered with status 0.

Configuration words of each subtable follow. Word 15 is reserved.

====== ============================================================
Word   Contents
====== ============================================================
0-11   mask bits ``32w+31`` to ``32w`` (read and write)
12     rank, bits 3:0 (read and write)
13     enable, bit 0 (read and write)
14     flush (write only): wdata bit 0 = 0 clears this subtable,
       1 clears every subtable (the sweep)
====== ============================================================

A configuration access that enters the partition's input register at edge c
takes effect at edge c+1, and its read data is in ``cfg_rdata`` from edge
c+1.
