=========================
Maipo-MFC Specification
=========================

.. ---------------------------------------------------------------------------
.. specification.rst  design specification of Maipo-MFC
.. ---------------------------------------------------------------------------

1 Design
========

1.1 Function
------------

Maipo-MFC is the wildcard megaflow lookup cache of a 400 GbE NIC, one
instance per port, on ASAP7 at 1.0 GHz. It sits behind the NIC's exact-match
cache and takes one lookup per cycle. A lookup carries a 384-bit key and a
16-bit tag, and is answered with a hit flag and a 14-bit entry index.

The key is made of four field groups, listed in the following table.

=========== ========= =====
Field group Key bits  Width
=========== ========= =====
metadata    31:0      32
L2          159:32    128
L3          319:160   160
L4          383:320   64
=========== ========= =====

The top level (``mfc_top``) registers the key, broadcasts it to four
identical subtable-engine partitions (``mfc_partition``) and merges their
answers. Each partition holds four subtables. A subtable masks the key,
hashes it (section 4) and probes its structures in order: a metadata filter,
an L2 filter, an L3 filter and a bucket of four 32-bit signature slots. A
filter miss ends the probe, and the later macro reads of that subtable are
not issued. The hit of the subtable with the lowest rank value wins, and
equal ranks go to the lower global subtable number. The block does not
compare keys, so the action stage verifies the full key of each hit.

The top also holds the install sequencer (insert, remove, flush), the
registers behind an APB3 slave, and one hit bit per entry. Ports,
registers and the outcome of each request are specified in the Maipo-MFC
Interface and Register Reference, which this document does not repeat.

1.2 Capacity
------------

The table sizes follow. ``SUBTABLES`` is set to 3 or 4 after the first
synthesis (section 10.1), and the figures are given for 4.

=================== ============= ===========================================
Item                Count         Structure
=================== ============= ===========================================
partitions          4             ``u_partition0`` to ``u_partition3``
subtables           4 a partition ``SUBTABLES`` in ``mfc_pkg``
metadata filter     256 bits      flops, one per subtable
L2 and L3 filters   8,192 bits    one 128 x 64 macro each, per subtable
buckets             256           one 256 x 64 macro pair per subtable
slots               4 a bucket    32-bit signatures, zero marks an empty slot
entries             16,384        4 x 4 x 256 x 4
=================== ============= ===========================================

An entry index is ``{partition[1:0], subtable[1:0], bucket[7:0],
slot[1:0]}``. With ``SUBTABLES`` = 3 the capacity is 12,288 entries and the
throughput is unchanged.

2 Clocks, Modes and Resets
==========================

2.1 Levels and clocks
---------------------

The design is signed off at two levels. The partition is hardened once and
placed four times. Clocks and modes are listed in the following table.

===== =========== ========== =========== =====================
Clock Port        ``func``   ``shift``   Relation
===== =========== ========== =========== =====================
core  ``clk``     1.0 ns     10 ns       asynchronous to APB
APB   ``apb_clk`` 5.0 ns     10 ns       asynchronous to core
===== =========== ========== =========== =====================

The mode ``shift`` holds ``scan_en`` at 1 by case analysis. Clock
uncertainty is 30 ps for setup and 8 ps for hold in both modes. Timing is
signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

2.2 Resets
----------

``rst_n`` (core) and ``apb_rst_n`` (APB) are asynchronous inputs, active low.
Each is sampled by two plain flops in its own domain (``mfc_reset_sync``)
and then applied synchronously, because ASAP7 has no scan flop with an
asynchronous reset. The partitions receive the synchronized core reset on
their ``rst_n`` port, through an inverter of their own on the output of the
top's reset register, so that the pins do not wait behind the top's reset
tree. Every flop that a reset must clear is on an ungated
clock, or its clock gate is forced open while the reset is asserted,
because a synchronous reset does not reach a flop whose clock is stopped.

The effect of each reset alone is given below. The outcomes seen at the
ports are given in the Maipo-MFC Interface and Register Reference, section
5.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect inside the block
   * - ``rst_n``
     - Pipeline valid bits, the install sequencer, the credit counter, the
       enables and the counters are cleared. Masks and ranks have no reset.
       The result link resets as a pair with the action stage's receive
       buffer, so the credit counter restarts at 32, and ``res_credit`` is
       ignored as the Interface and Register Reference, section 2.3,
       gives. The APB crossing answers an access that reaches the core
       domain during the reset or the sweep with an error and read data
       zero. An answer that the core has already raised is kept through
       the reset until the slave has taken it (section 2.3).
   * - ``apb_rst_n``
     - The APB slave returns to idle. An access that the core domain has
       already started is finished there, and the next access waits for
       it. A low-half hit-bit read whose answer the master did not take
       returns its snapshot to the word (section 3.5), which takes one
       lookup slot. Core registers and the table are not affected, and
       traffic only loses that slot.

2.3 APB crossing
----------------

Each APB access crosses into the core domain as a four-phase handshake. The
slave's request and the core's acknowledge are levels, each into a two-flop
synchronizer on the other side. A third level, the core's busy flag, is
high from the start of an access in the core until its acknowledge has
fallen, and the slave raises a request only when it sees both the
acknowledge and the busy flag low. An access whose answer an APB reset
discarded is therefore finished in the core before the next one starts.

The words that the handshake qualifies are held as the following table
gives.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Words
     - Held
     - Resets
   * - ``request_write``, ``request_address``, ``request_wdata``
     - loaded in the slave from the setup phase's port registers one
       ``apb_clk`` edge before the request rises, and loaded again only at
       the next setup phase that the slave takes
     - no reset, so ``apb_rst_n`` leaves them as they are. ``rst_n`` does
       not reach them
   * - ``response_rdata``, ``response_error``
     - loaded in the core one ``clk`` edge before the acknowledge rises,
       and loaded again only at the next answer
     - no reset. ``rst_n`` keeps a raised acknowledge high while the
       request is high. ``apb_rst_n`` does not reach them
   * - ``answer_taken``
     - set in the slave at the edge at which the master completes the
       transfer, and cleared only as the next request rises
     - no reset, so that a transfer at the edge at which the slave's
       reset acts still counts

The core takes the request words only at the start of an access, while
its synchronized request is high, which ends within three core cycles of
the request falling. The slave takes a new setup phase no earlier than one
``apb_clk`` edge, five core cycles, after the request falls.
The slave takes the response words at the edge at which it sees the
acknowledge, which stays high until the request falls. The slave drops the
request once its port registers show that the master took ``apb_pready``,
with ``apb_psel`` and ``apb_penable`` high at the edge that sampled it, or
one edge after its own reset acts. It ends an access
on a core reset only once two of its edges have seen the reset, because
the core raises an answer at most one core cycle after its reset falls and
keeps it, and the answer must then be seen first. The core answers a
configuration write as it leaves for the partitions, and each partition
resets its input register one cycle after the top, so a core reset stops
both the write and its answer or neither.

An answer counts as delivered when its transfer takes place on the bus.
The slave's reset acts two to three ``apb_clk`` cycles after
``apb_rst_n`` falls, and ``apb_pready`` can be high at every edge until
then, so the master may complete the transfer at any of them.
``answer_taken`` records it, and the request falls at least one edge after
the flag's last change, so the core reads the flag as a held word when it
sees the request fall. A low-half hit-bit read whose answer was not taken
returns its snapshot to the word. No ratio of the two clocks enters this
rule.

3 Units and Pipeline
====================

3.1 Units
---------

The RTL units are listed in the following table, one module per file.
``SUBTABLES`` is a localparam in ``mfc_pkg``, because a hardened block is
instantiated without a parameter override.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - Unit
     - Level
     - Function
   * - ``mfc_pkg``
     - both
     - widths, ``SUBTABLES``, codes and the hash matrix
   * - ``mfc_top``
     - top
     - top level, partition instances and port registers
   * - ``mfc_lookup_port``
     - top
     - request register and ``lkp_ready``
   * - ``mfc_broadcast``
     - top
     - slot selection between lookups and install slots, broadcast
       registers
   * - ``mfc_install_seq``
     - top
     - insert, remove, flush and the initialization sweep
   * - ``mfc_merge``
     - top
     - best-ranked hit of the four partitions
   * - ``mfc_result_port``
     - top
     - result credits and output register
   * - ``mfc_hit_bits``
     - top
     - hit-bit set, snapshot and clear
   * - ``mfc_apb_slave``
     - top
     - APB3 slave and handshake crossing into the core domain
   * - ``mfc_regs``
     - top
     - core-domain registers and counters
   * - ``mfc_partition``
     - partition
     - partition level, input and output registers
   * - ``mfc_partition_cfg``
     - partition
     - masks, ranks and enables, flush and sweep clearing
   * - ``mfc_hash``
     - partition
     - key mask and fixed XOR matrix of one subtable
   * - ``mfc_subtable``
     - partition
     - probe pipeline, signature compare, install read-modify-write
   * - ``mfc_meta_filter``
     - partition
     - 256-bit metadata filter in flops
   * - ``mfc_filter_ram``, ``mfc_bucket_ram``
     - partition
     - filter word and bucket pair around the SRAM wrappers
   * - ``mfc_partition_merge``
     - partition
     - best-ranked hit of the partition
   * - ``mfc_sram_256x64``, ``mfc_sram_128x64``, ``mfc_regfile_128x64``
     - both
     - SRAM wrappers
   * - ``mfc_clock_gate``, ``mfc_sync``, ``mfc_reset_sync``
     - both
     - clock gate, two-flop synchronizer, reset synchronizer

3.2 Pipeline
------------

The pipeline is counted in clock edges after the edge that accepts a
request (edge 0). Every stage holds one slot and no stage stalls. A macro
read is issued at the edge at which the macro samples its address, and its
data is used in the cycle that follows.

===== ================= ======================================================
Edge  Place             Registered result
===== ================= ======================================================
0     top, west         request register
1     top, spine centre broadcast register, one copy for each pair of
                        partitions
2     partition         command register, enables sampled
3     partition         masked hash of each subtable
4     partition         metadata filter bit checked, L2 filter read issued
                        if it passed
5     partition         L2 filter bit registered
6     partition         L3 filter read issued if L2 passed
7     partition         L3 filter bit registered
8     partition         bucket pair read issued if L3 passed
9     partition         four signature compares in the read cycle, hit and
                        slot registered
10    partition         best-ranked hit of the partition, answer register
11    top, spine        spine register of each partition's answer, beside
                        its pins
12    top, east         best-ranked hit of each pair of partitions
13    top, east         best pair picked, result output register
===== ================= ======================================================

A slot that passes the command register at edge 2 uses the filter macros at
edges 4 and 6 and the bucket pair at edge 8, that is 2, 4 and 6 cycles
later.

3.3 Install slots
-----------------

Inserts and removes take two slots of the pipeline, and one install, remove
or flush is in progress at a time. The read slot follows the transfer by one
cycle and reads the filter words and the bucket pair at the stages at which
a lookup reads them. Its subtable compares the new signature with all four
slots. A match completes as exists with the index of the matching slot.
Otherwise the lowest empty slot is chosen, or the insert completes as full.
The target subtable keeps the updated L2 word, L3 word and bucket pair in
its own install buffer (289 flops with the addresses). Each subtable has
its own copy next to its macros, so that no filter or bucket word crosses
the partition's cell band (run record 003).

The write slot is issued in the cycle in which the install completes. It
writes the metadata filter bit, both filter words and the bucket pair from
the install buffer at the stages at which a lookup reads them. A lookup
ahead of the write slot therefore reads the old table at all stages, one
behind it reads the new table at all stages, and none sees part of an
entry. A remove uses the same pair of slots at the bucket stage alone and
leaves the filter bits set. For full, exists and a remove of an empty slot
the write slot writes nothing. An insert or remove to a disabled or absent
subtable is rejected by the sequencer and takes no slot.

3.4 Subtable enable and flush
-----------------------------

Each subtable has an enable bit in its partition, sampled by each slot at
the command register and carried with it, so a slot sees one state of the
subtable at all stages. A disabled subtable answers no lookup and reads no
macro. Masks and ranks can be written only while their subtable is
disabled, because a mask rewritten under traffic would hash installs and
lookups under a mix of old and new words.

An APB write to ``ENABLE`` is held in the core domain while an insert or
remove is in progress, until its write slot has passed the partition's
command register. Without the hold, a subtable disabled between the read
and the write slot would lose an install that reports done.

A flush costs no lookup slot. The sequencer accepts it only for a disabled
subtable and starts it with a write of configuration word 14 to the
partition. The partition's flush engine then waits ``FLUSH_DRAIN`` (8)
cycles before it clears anything. The wait covers the 6 cycles from the
command register to the bucket read with 2 to spare, so a lookup that
sampled the subtable as enabled just before the disable has passed all its
macro reads. The engine then clears the 256 bucket addresses, the 128 words
of each filter macro and the metadata filter flops, and the sequencer
completes the flush ``FLUSH_CYCLES`` (280) cycles after it was accepted. An
``ENABLE`` write that sets the bit of the subtable being flushed ends with
an error, so lookups and the flush do not share a macro.

3.5 Hit bits
------------

The hit bits lie in two 1R1W ``fakeregfile_128x64`` macros in the top.
Index bit 13 selects the macro, bits 12:6 the word and bits 5:0 the bit. A
result with a hit sets its bit through the write mask, which can happen in
each cycle, so APB reads and clears do not use the write port. Instead each
of the 256 words has a cleared flag in flops.

A low-half APB read reads the word through the read port into a 64-bit
snapshot register and sets the word's flag in the same core cycle. A word
whose flag is set reads as zero. The next hit to a flagged word writes the
whole word with only its own bit and clears the flag. A hit to the word in
the cycle of the snapshot is written the same way and leaves the flag
clear, so it is kept for the next snapshot. Hits still in the write path
when the read port is used are forwarded into the snapshot. A high-half
read returns bits 63:32 of the snapshot register.

A low-half read whose answer the master did not take (section 2.3) returns
its snapshot to the word. The return waits for a cycle without a hit, or
merges with a hit to the same word, and is written through the write mask,
or as the whole word if the word's flag is still set, and it clears the
flag. The return also takes one lookup slot (``lkp_ready`` low for one
cycle), so a cycle without a hit reaches the write register within the
pipeline's depth even when every other cycle carries one. No snapshot is
taken until the return has been written, and the high half of the
discarded snapshot cannot be read.

4 Hash
======

4.1 Output groups
-----------------

The hash of a subtable is a fixed linear map over GF(2) from the 384-bit
masked key to five output groups. Each group covers only the field groups up
to its probe stage, so all groups are computed at once. The groups are
listed in the following table in the order in which the matrix is drawn.

===== =========== ======= ================= ====
Group Name        Width   Key bits covered  Taps
===== =========== ======= ================= ====
0     meta index  8       0 to 31           3
1     L2 index    13      0 to 159          3
2     L3 index    13      0 to 319          3
3     bucket      8       0 to 383          3
4     signature   32      0 to 383          3, 2, 3, 4
===== =========== ======= ================= ====

Output bit j of a group is the XOR of the masked key bits i whose column has
a 1 in row j. Every column of groups 0 to 3 has exactly three ones, so each
key bit feeds three outputs of each of these groups that covers it. In the
signature group, column i has two ones where i mod 4 is 1, four where it is
3 and three otherwise, which keeps the average at three (section 4.5). The
same matrix serves every subtable of every partition.

4.2 Drawing the matrix
----------------------

The matrix is drawn from a 32-bit xorshift generator with the state
``0x2545F491`` at the start. One step computes::

    x = x ^ (x << 13)    (32 bits)
    x = x ^ (x >> 17)
    x = x ^ (x << 5)     (32 bits)

and yields the new x. Groups are drawn in order 0 to 4, and within a group
the columns in order of key bit i from 0. For each column, steps are taken
until as many different rows are found as the column has ones: each step
yields row ``x mod width``, which is kept unless the column already has it.
The generator is not restarted between columns or groups.

The generator script of the package checks each column's count of ones, that
no row of a group is heavier than in the first draw (15, 44, 88, 155 and 47
taps for groups 0 to 4, so the XOR trees are no deeper), that the 74 rows of
the five groups are linearly independent, and that no two or three key bits
have bucket and signature columns whose XOR is zero.

4.3 Signature zero
------------------

A signature of zero marks an empty slot, so a computed signature of zero is
replaced by ``0x8000_0001``.

4.4 Indices
-----------

The meta index selects one of the 256 bits of the metadata filter. The L2
and L3 indices select word ``index[12:6]`` of the 128-word filter macro and
bit ``index[5:0]`` of that word. The bucket selects one of 256 addresses of
the bucket pair. Slots 0 and 1 lie in bank 0 (bits 31:0 and 63:32) and
slots 2 and 3 in bank 1.

4.5 Independence
----------------

With three ones in every column of two groups that cover the whole key, the
XOR of all bucket bits and the XOR of all signature bits would both equal the
parity of the masked key. One of the 40 bucket and signature bits would then
follow from the others. The mixed counts of the signature group break that
tie, since the XOR of its bits is the parity of the key bits with even i
alone. Over the whole key all 74 rows of the matrix are linearly independent,
so two keys in one bucket can have signatures that differ in any one chosen
bit, and a slot carries 32 bits about its key.

A subtable's mask removes key bits before the hash. What a slot carries is
then the rank of the bucket and signature rows restricted to the kept bits,
which can be less than 40 for a narrow mask. Two different masked keys with
one bucket and one signature in one subtable cannot be told apart: the second
insert completes as ``exists`` with the first entry's index (Maipo-MFC
Interface and Register Reference). No two or three key bits have bucket and
signature columns whose XOR is zero, so keys that differ in up to three kept
bits never meet in this way.

5 Latency and Throughput
========================

5.1 Latency
-----------

A request accepted at edge 0 leaves the result output register at edge 13,
so the latency is 13 cycles against the specification's bound of 17.
Credits are reserved at acceptance (section 5.3), so a result does not wait
and the latency does not depend on traffic. One of the 5 spare cycles went
to the spine register stage of edge 11 (section 8.2). The 4 left are kept
for further register stages, each of which adds one cycle at the result
port.

5.2 Throughput
--------------

The pipeline takes one slot per cycle. Lookups lose slots only to the read
and write slots of inserts and removes. A flush, and an install rejected at
acceptance, take none. With one install for every 1,000 lookups, 1,000
lookups take 1,002 cycles::

    1000 / 1002 x 1000 per us = 998 lookups per us

The requirement is 595 Mpps of minimum 400 GbE frames plus two thirds
recirculated, 595 x 5/3 = 992 lookups per us. The rate stays at or above
992 per us up to one install for every 248 lookups.

5.3 Result credits
------------------

The block starts with 32 credits. A credit is reserved when a request is
accepted and spent when its result leaves, and the action stage holds a
receive buffer of 32 results, so the block needs no result FIFO. The
following table counts the cycles for which a credit is out of use in the
workload run.

========================================= ======
Step                                      Cycles
========================================= ======
acceptance to result output register      13
result register to the action stage       1
action stage, result to ``res_credit``    4
``res_credit`` into the credit register   1
credit register to ``lkp_ready``          1
loop                                      20
========================================= ======

One lookup per cycle needs as many credits as the loop has cycles. With 32
credits the full rate holds while the action stage returns each credit
within 16 cycles of taking its result, against the 4 that it takes.

Fewer credits would limit the rate. With 16 the cap is 16/20 of a lookup
per cycle (800 per us), and even a ready taken straight from the counter,
which shortens the loop to 19 cycles, gives only 16/19 (842 per us). Both
are below 992.

6 Memories
==========

6.1 Memory plan
---------------

The block holds 66 macros. They are listed in the following table with the
power that each is taken to draw in the drop analysis of section 9 and its
instance name, in which s is the subtable (0 to 3). Partition instances are
named below ``mfc_partition``, and seen from the top they take the prefix
``u_partitionP/`` of their partition P (0 to 3). The RTL, the synthesized
netlists and the routed netlists of both levels use the same names.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 9 7 8 34

   * - Memory
     - Macro
     - Words x bits
     - Per subtable
     - Total
     - Power each
     - Instances
   * - L2 filter
     - ``fakeram7_128x64``
     - 128 x 64
     - 1
     - 16
     - 1.5 mW
     - ``g_subtable[s].u_subtable.u_l2_filter.u_sram.u_macro``
   * - L3 filter
     - ``fakeram7_128x64``
     - 128 x 64
     - 1
     - 16
     - 1.5 mW
     - ``g_subtable[s].u_subtable.u_l3_filter.u_sram.u_macro``
   * - buckets
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - 32
     - 2.0 mW
     - ``g_subtable[s].u_subtable.u_bucket.u_bank0.u_macro`` and
       ``g_subtable[s].u_subtable.u_bucket.u_bank1.u_macro``
   * - hit bits
     - ``fakeregfile_128x64``, 1R1W with write mask
     - 128 x 64
     - in the top
     - 2
     - 2.5 mW
     - ``u_hit_bits.gen_bank[0].u_regfile.u_macro`` and
       ``u_hit_bits.gen_bank[1].u_regfile.u_macro``

Each macro sits behind a wrapper (``mfc_sram_128x64``, ``mfc_sram_256x64``
or ``mfc_regfile_128x64``), in which it is the instance ``u_macro``. A
partition holds 16 macros, which draw 28 mW, and the top holds 2. The total
is 4 x 16 + 2 = 66 macros. With ``SUBTABLES`` = 3 it would be
4 x 12 + 2 = 50.

6.2 Addresses and bits
----------------------

The address and data bits of each macro follow from the hash outputs of
section 4 and from the entry index, as listed in the following table. A
slot that holds zero is empty (section 4.3).

=============== ============================ =================================
Macro           Address                      Data
=============== ============================ =================================
L2 filter       L2 index bits 12:6           filter bit at ``L2 index[5:0]``
L3 filter       L3 index bits 12:6           filter bit at ``L3 index[5:0]``
bucket bank 0   bucket, 8 bits               slot 0 in bits 31:0, slot 1 in
                                             bits 63:32
bucket bank 1   bucket, 8 bits               slot 2 in bits 31:0, slot 3 in
                                             bits 63:32
hit bits        entry index bits 12:6, in    hit bit at ``index[5:0]``
                the macro of ``index[13]``
=============== ============================ =================================

An entry's bucket is bits 9:2 of its index and its slot bits 1:0, and a
remove addresses the bucket pair by them. The 256 bits of the metadata
filter lie in flops and are selected by the 8-bit metadata index.

6.3 Access timing
-----------------

Each macro samples its address, chip enable and write enable at a rising
edge of ``clk`` and drives its read data through the following cycle. The
read data goes into no register directly. The logic of that cycle selects
from it or updates it, and the result enters a register at the next edge.
The reads of a slot are listed in the following table, with edges counted
as in section 3.2.

=========== ===== =========================== ================================
Macro       Read  Issued for                  Registered at the next edge
            edge
=========== ===== =========================== ================================
L2 filter   4     a lookup that passed the    filter bit into the lookup's
                  metadata filter, and every  stage flag (edge 5), updated
                  read slot of an insert      word into the install buffer
L3 filter   6     a lookup that passed the    filter bit into the stage flag
                  L2 filter, and every read   (edge 7), updated word into the
                  slot of an insert           install buffer
bucket pair 8     a lookup that passed the    hit, slot and install outcome of
                  L3 filter, and every read   the four signature compares
                  slot of an insert or        (edge 9), updated pair into the
                  remove                      install buffer
=========== ===== =========================== ================================

A lookup that misses a filter issues no later read in that subtable. The
read slot of an insert reads all three macros whatever the filter bits,
because it needs their words to update them, and the read slot of a remove
reads the bucket pair alone.

Writes use the same edges. The write slot of an insert that found a slot
writes the L2 word at edge 4, the L3 word at edge 6 and the bucket pair at
edge 8, all from the install buffer, and sets the metadata filter bit at
edge 4. Each structure
therefore changes between the read of the lookup ahead of the write slot and
the read of the lookup behind it. A remove writes the bucket pair alone.

The single-port macros have no write mask, so a filter bit or a slot is set
by rewriting its whole word. The read slot computes each new word from the
word that it read (64 bits of L2 word, 64 of L3 word and 128 of bucket
pair), and the write slot writes it back. Because one install is in
progress at a time, and the next read slot follows the last write slot, the
buffer cannot hold a stale word. A flush writes zero to one address of each
macro of a disabled subtable in every cycle (section 3.4). Because lookups
skip a disabled subtable, the flush meets no read or write.

A result that hits is registered in the hit-bit write register at the edge
at which it enters the result output register, and its macro takes the
write through the write mask at the next edge. A low-half APB read of a
hit-bit word is registered in the read register, the macro samples the
read address at the next edge, and the snapshot register takes the word at
the edge after that (section 3.5).

6.4 Rebanked buckets
--------------------

The buckets were planned on one ``fakeram_256x128`` per subtable, a macro of
256 words of four 32-bit slots. The current memory release withdraws that
shape. Each bucket is now held by a pair of ``fakeram_256x64`` macros, a
shape that the release lists, with slots 0 and 1 in bank 0 and slots 2 and 3
in bank 1. The wrapper ``mfc_bucket_ram`` drives both banks with one
address, one chip enable and one write enable, on the same clock. The pair
therefore reads and writes 128 bits at one address in one cycle, as the
withdrawn macro did. The two are compared in the following table, with the
timing of the kit's typical views.

==================== ====================== ===============================
Property             ``fakeram_256x128``    two ``fakeram_256x64``
==================== ====================== ===============================
words x bits         256 x 128              256 x 64 in each bank
clock to read data   218 ps                 218 ps in each bank
setup and hold       50 ps and 50 ps        50 ps and 50 ps
footprint            16.72 x 84.0 um        2 x (16.72 x 42.0 um)
pins                 267                    2 x 139 = 278
==================== ====================== ===============================

Capacity stays at 256 buckets of four slots in each subtable, 16,384
entries in all. Latency stays the same, because both banks are read at
edge 8 and their four slots are compared in the same cycle, where the
single macro's would have been. The footprint is the same, and the 32
bucket macros give the 66 macros of section 6.1. The cost is the second
bank's 139 pins in each slice's channel (section 7.3), 11 of them on the
address, control and clock signals that the banks share.

The kit set-up script copies the installed ASAP7 platform into the build
folder without the ``fakeram_256x128`` views and fails if any remain, so no
step of the flow can use the withdrawn shape.

6.5 Initialization
------------------

After a core reset the install sequencer writes configuration word 14 with
bit 0 set to all partitions. Each partition's flush engine then clears
all bucket addresses, filter words and metadata filter flops of its
subtables in 256 cycles, while the top sets all 256 hit-bit
cleared flags. ``ins_ready`` rises when the sweep ends and ``lkp_ready``
one cycle later, because ``lkp_ready`` is registered from the sweep's end.
``res_credit`` is ignored as the Interface and Register Reference, section
2.3, gives. An APB reset alone starts no sweep.

6.6 Models and timing views
---------------------------

The project writes behavioural models of the three macros, because the kit
ships none for ``fakeram7_128x64`` and a ``fakeregfile_128x64`` model with
other ports. Read data is unknown after a write and after a cycle without a
read, so each use of it is qualified by the read that produced it.

The kit gives each macro one timing view, at the typical corner (0.7 V,
25 C), and the flow uses that view at SS, TT and FF alike. The constraints
derate the macros' delays by 10% where the cells take 5%. The following
figures rest on those views and are estimates:

- the slack of every path to or from a macro pin, at every corner (the
  signature compares and the install buffer updates of section 8.3 are the
  tightest)
- the hold buffers on paths into macro pins (section 10.1)
- the clock arrival at the macros' clock pins, and with it the insertion
  delay of the partition's timing views
- the drop figures of section 9, which take the macro powers of section 6.1
  in place of power tables

7 Floorplan
===========

7.1 Partition outline
---------------------

The partition's macro area is derived in the following table.

=================== ================ ===== ============
Macro               Size             Count Area
=================== ================ ===== ============
``fakeram_256x64``  16.72 x 42.0 um  8     5,617.9 um2
``fakeram7_128x64`` 16.72 x 21.6 um  8     2,889.2 um2
total                                16    8,507.1 um2
=================== ================ ===== ============

The 24,000 cells of a partition are estimated at about 3,400 um2 (0.14 um2
a cell). At the specification's starting utilization of 54% the core
needs (8,507 + 3,400) / 0.54 = 22,050 um2. It is set to 200 x 110 um
(22,000 um2, 54.1%).

7.2 Slices and channels
-----------------------

The four subtables stand side by side as slices. In each slice, bucket
bank 0 (orientation MY) and bank 1 (R0) lie flush with the north core edge,
with their pin edges facing one channel between them. The L2 filter (MY)
and the L3 filter (R0) lie below them with the same channel. A slice is
16.72 + 12 + 16.72 = 45.44 um wide, and four take 181.76 um of the 200 um
width. The remaining 18.24 um is divided between the gaps beside the
slices, each below 12 um.

The macro columns are 42.0 + 21.6 = 63.6 um tall, which leaves a band of
46.4 um along the south edge. The hash, the metadata filter flops, the
compares and the partition merge fill this band under their slice,
and the key pins take the middle of the south edge.

The channel is held to the specification's 12 um. Rows as short as the
channel's get no taps from the stock tap step, so the floorplan script
places the channel's taps itself, within the sign-off distance of 30 um.

7.3 Channel load
----------------

Each slice has 554 macro pins, all on M4 at the channel walls
(2 x 139 for the bucket banks and 2 x 138 for the filters). The two bucket
banks share 11 address and control nets, so 543 nets run south past the
filter row. The channel gives 333 M3 tracks (36 nm pitch) and 250 M5 tracks
(48 nm), 583 in all, which these nets alone would fill to 93%. The macros
block M1 to M4 only, so M5 over the two filters adds 2 x 348 tracks. The
slice then offers 1,279 vertical tracks at the filter row, and the macro
nets use about 42% of them before the power straps take their share.

7.4 Partition pins
------------------

Every partition pin is on its south edge, which faces the spine. The pin
count follows.

=============== ====
Group           Pins
=============== ====
clock and reset 2
command         401
configuration   73
answer          20
scan            17
total           513
=============== ====

The 200 um edge holds 4,166 M5 tracks. With one pin per four tracks the
513 pins take about 99 um, of which the key's 384 take 74 um in the middle.

Every input of the partition meets its first cell, and every output leaves
its last cell, within 10 um of its pin, measured from the middle of the pin
to the middle of the cell (Manhattan). Each port but the clock has a buffer
of its own (BUFx4 in RVT), which is held on the row place nearest its pin
before global placement. The scan inputs get theirs when the chains are
stitched. The first cell of ``clk`` is the root buffer of the tree, which is
moved to the row place nearest the pin once the tree is built. The rows
begin 1.08 um above the pins and the tap step covers them, so the south
edge needs no rows of its own. Where the key pins are densest, at about ten
a micron, the port cells fill the four rows nearest the edge. The net
between each pin and its port cell is dont-touch for every repair, so hold
delay cells and repair buffers stand behind the port cell, and the tree of
``scan_en`` hangs from its port cell.

Every input pin of the partition's timing views, ``clk`` included, loads at
most 10 fF at each corner. ``make port-cells`` and ``make pin-loads`` check
both rules. The figures of release 1.2 (run 79) and of the partition built
with its port cells at the pins (run 82) are compared in the following
table, with the pin loads of the SS timing view.

=================================== ===================== =====================
Figure                              Release 1.2 (run 79)  Run 82
=================================== ===================== =====================
farthest input cell                 142.3 um, first cell  2.30 um, root buffer
                                    of ``scan_en``'s tree of ``clk``
farthest output cell                95.7 um,              2.03 um,
                                    ``rsp_valid``         ``rsp_status[0]``
port cells within 10 um             454 of 518            513 of 513
inputs meeting a delay cell first   13                    0
largest input pin load              32.8 fF, ``scan_en``  1.46 fF, ``clk``
``scan_en`` pin load                32.8 fF               0.63 fF
input pin load, median and 90%      0.84 and 1.25 fF      0.75 and 0.81 fF
=================================== ===================== =====================

7.5 Top outline
---------------

Two rows of two partitions face a horizontal spine of 44 um. The north row
is placed in R0 (west) and MY (east) and the south row in MX and R180, so
the south edge of each partition faces the spine and one pin order serves
all four. The outline follows from the routed partition (202.176 x
117.72 um) as derived below::

    width   2 x 202.176 + 11.016 + 2 x 18.144 = 451.656 um
    height  2 x 117.72  + 44.01  + 2 x 2.16   = 283.77 um

The ratio is 1.592:1 and the area 128,166 um2, within the 129,500 um2 of
the limits. The west and east margins of 18.144 um lengthen the spine
towards the requirements' 1.6:1. The channel of 11.016 um between the two
partitions of a row puts the two columns' centre lines 213.192 um apart,
2.592 um more than a multiple of the 5.4 um pitch of the M7 supply stripes,
so that both centre lines can lie near the middle between a VDD and a VSS
stripe (section 9.3). The spine holds the request registers at its west
end, the broadcast registers, install sequencer, APB slave and registers at
its centre, and the merge, result port, hit-bit macros and output registers
at its east end. The hit-bit macros (8.36 x 33.6 um) set the spine's height
with 5.2 um above and below. The top's own cells take about 2,500 um2 of the
spine, so its height is not set by cell area.

7.6 Top pins and layers
-----------------------

The top's pins are counted by edge in the following table.

============================ ================================== ====
Edge                         Interfaces                         Pins
============================ ================================== ====
west, within the spine       lookup request                     402
east, within the spine       result, scan                       114
north, at the centre         install, completion, APB, clocks   509
============================ ================================== ====

On alternate M4 and M6 tracks the spine's 44 um offer 801 pin slots for
the 402 west pins. The 509 north pins lie on M7 and take 65 um of the edge
at two tracks (128 nm) a pin. Their wires run south on M7 over the channel
and the north partitions.

Every input port meets its first cell, and every output port leaves its
last cell, within 10 um of its pin, measured from the middle of the pin to
the middle of the cell (Manhattan). The west and east pins have rows of
the spine beside them. The north pins have a strip of three rows along the
north edge, under the pins and 12 um beyond them on each side, kept one
row's height above the north partitions, whose obstructions begin at
their edge. The strip is an exclusive placement region that holds the port
cells of the north pins, the two clock roots and four spare clusters
(section 10.4), with its own taps and a pair of M6 supply straps. Its port
cells are 0.324 um buffers (BUFx3) in SLVT, because the pins are densest at
about eight a micron, where the port cells fill 84% of the strip, and each
cell drives about 140 um of M7 over a north partition down to the spine,
where the faster cell limits the crosstalk delay on that wire. These cells
count towards the top's SLVT share. Each north input's cell drives one
repeater, which placement puts where the
strip wire meets the spine: global placement leaves most repeaters over
the north partitions, and legalization then takes them into the spine's
top rows below their pins, up to 122 um from where global placement put
them. Any cell that a repair adds behind a north port stands in the spine.
Hold delay cells on input paths stand behind the port cell (behind the
repeater on the north inputs), never between the pin and it, and the net
between each pin and its cell is dont-touch for every repair. The two
unused address bits ``apb_paddr[1:0]`` drive nothing and have no cell.

The partition's port cells keep the same rule (section 7.4).

The routing layers are assigned as follows.

========= ============ =============================================
Level     Signals      Power
========= ============ =============================================
partition M1 to M6     M1 and M2 rails, M5 and M6 straps, pins on M6
top       M2 to M7     M7 stripes to the partitions' M6 pins, M8, M9
========= ============ =============================================

7.7 Clocks
----------

``clk`` enters at the north centre, where its root buffer stands in the
north strip beside the pin (section 7.6), and drives a balanced trunk along the
spine to the four partition clock pins and to the register groups at the
west end, centre and east end of the spine. The top's tree reaches each
partition clock pin earlier by the partition's insertion delay, as the
partition's timing views give it. The tree builder takes the view's
largest insertion delay, which is that of the partition's latest
registers, so on average the partition's registers are clocked ahead of
the top's (by 31 ps at SS and 16 ps at FF in release 1.1). The boundary
shares of section 8.2 are measured with that offset.

The SRAMs of the partition and the hit-bit register files of the top are
clocked ahead of the registers around them, by a lead taken against the
mean clock arrival of their level's own registers. The lead is aimed at FF,
where the macros' input hold binds (50 ps on the SRAMs), and bounded at SS,
where their write paths bind. The partition's tree takes each SRAM clock
pin off the tree and hangs it on a buffer beside the pin, fed from the tree
level, and of the size (BUFx6f, BUFx8 or BUFx12f), that brings the SRAM
nearest a lead of 35 ps at FF on placed wires with its SS lead within 30 to
110 ps. The top feeds each register file's buffer from the tree level that
brings it nearest 20 ps at FF with its SS lead within 30 to 70 ps on placed
wires. Routing moves each lead by up to 25 ps
either way from the placed estimate, so the windows that every macro must
meet on the routed layout, on each corner's sign-off extraction, are wider.
They are given in the following table.

=================== ============ ============
Macros              FF           SS
=================== ============ ============
partition SRAMs     5 to 60 ps   30 to 120 ps
top register files  5 to 50 ps   10 to 90 ps
=================== ============ ============

A lead under the FF window's bottom leaves the macro's inputs to hold
padding alone, and a lead over the SS window's top takes from the write
paths' setup slack. ``make macro-clocks`` measures every macro clock pin
at both corners against these windows and fails outside them. The hit-bit
macros are otherwise clocked from the register tree. ``apb_clk`` enters
beside ``clk``, with its root buffer beside its pin, and drives only the APB slave's registers at the spine
centre.

8 Timing Budgets
================

8.1 Ports
---------

Port budgets are external input and output delays in ``func``, counted from
the mean clock arrival at the port registers. The time left inside the
block is the period less the budget and the setup uncertainty.

================== ========= ========= ==========
Interface          Period    Budget    Inside
================== ========= ========= ==========
lookup request     1,000 ps  450 ps    520 ps
result             1,000 ps  650 ps    320 ps
install            1,000 ps  400 ps    570 ps
APB                5,000 ps  2,500 ps  2,470 ps
every port, shift  10,000 ps 4,000 ps  5,970 ps
================== ========= ========= ==========

Each output leaves a flop and each input enters one through at most a
buffer. The ``res_*`` outputs come straight from the output register at the
east edge and ``res_credit`` goes straight into the credit register,
because 320 ps leave no room for logic. The install handshakes are exempt
from this rule. ``ins_valid`` and ``ins_done_ready`` gate the next state of
``ins_ready`` and ``ins_done_valid`` directly, within the 570 ps left, so
that each install and each completion transfers once.

8.2 Partition boundary
----------------------

Each partition input enters a register and each output leaves one. The
partition's constraints put 600 ps (60% of the cycle) of input and output
delay on its data ports. The top therefore has 600 ps for each path between
one of its registers and a partition pin, and the partition has
1,000 - 600 - 30 = 370 ps between a pin and its register. The longest
top path is the answer of a west partition to the merge at the east end of
the spine. With the compare of each pair of partitions between the pins and
the merge registers, that path took 0.713 ns of the top's 0.600 ns, so each
partition's answer (valid, hit, rank and index) enters a spine register
beside its pins at edge 11, and the compares run in the next cycle. The
install sequencer still takes the answer's status and index from the pins,
within the budget.

8.3 Macro paths
---------------

The signature compares and the install buffer update ride the bucket read
cycle (edge 8 to 9), and are the partition's tightest macro paths. Their
slack rests on the typical-only macro views and is an estimate until the
sign-off run.

8.4 Crosstalk
-------------

Sign-off timing has no crosstalk term and no sign-off limit covers
glitches, so crosstalk delay and glitch are judged by the project's own
crosstalk screen (``make crosstalk``) and not by sign-off. The screen reads
the routed database of each level with the sign-off extraction of SS and
FF, and fails on any net or path that breaks a rule of this section, on a
missing file and on any line or report that it cannot read.

Delay. Each level is timed at SS and FF in both modes by the router twice,
with its crosstalk terms off and on and every other factor of its sign-off
estimate held neutral. With the terms off the router reads the slack of the
sign-off tables, so the difference is the estimated crosstalk delay. Every
path must meet setup and hold with the terms on.

Glitch. The peak noise on a quiet net is estimated as VDD times its
restored coupling share r::

    r      = sum over the coupling capacitors k of  C(k) x f(k) / C
    f(k)   = (tau(k) / t(k)) x (1 - exp(-t(k) / tau(k)))
    tau(k) = (R + W(k)) x C

C is the net's total capacitance (wire and pins), C(k) one coupling
capacitor of the extraction, t(k) the fastest edge of the net on its other
side at that net's driver, R the drive resistance of the net's own driver in
its library, and W(k) the least wire resistance of the extraction from the
driver pin to the node of capacitor k. f(k) is the share of the coupled
charge that is not restored by the end of that edge, when the charge drains
through the wire between the coupling and the driver as well as through the
driver. For a net without wire resistance r is the exact peak of a lumped
net held by a linear driver, and W(k) raises it on long nets, whose wire
can hold as much resistance as their driver. A driver that its library
gives no resistance (the tie cells) is taken as restoring nothing, and nets
that the timer gives no edge (tie nets, and ``scan_en`` in the functional
mode) are taken as quiet neighbours.

Every net must have r of at most 0.30, which stands for 189 mV at 0.63 V
(SS) and 231 mV at 0.77 V (FF). The smallest DC noise margin of an
inverter, NAND2, NAND3 and NOR2 of three fins in RVT, LVT and SLVT is
206 mV (33%) at SS and 241 mV (31%) at FF (``make noise-margin``, input
levels at unity gain), both on the low input of the SLVT NOR2. The kit's
own SLVT NAND2x1 netlist reads 195 mV (31%) at SS. The bound is the largest
in steps of 0.05 that stays under each of these. The estimate has every
neighbour switch the same way at its fastest edge, and it must stand above
circuit simulation of the layouts' worst nets (section 8.4.1).
Each level is screened on its own extraction, and the top sees each
partition as its abstract. Coupling between the top's M7 wires over the
north partitions and the partitions' own wires below them is therefore in
neither screen.

The bound does not stay under every receiver of the top. The low inputs of
the kit's SLVT OR3, OR4, OR5, OA211, OA33, OA331 and OA332 cells read down
to 175 mV at SS and 203 mV at FF (OR4x1, by the sweep of section 8.4.1),
and the top of run 121 holds 107 such cells. A net under the bound into one
of these inputs is therefore not shown safe by the screen, and ``make
crosstalk-leftovers`` simulates every net whose estimate exceeds the least
margin of one of its receivers as well as the nets over the bound (section
8.4.1). No LVT or RVT input of either level reads under the bound.

The screen counts the nets over the bound by class. Each net is classed by
its first driver behind buffers and inverters and by its loads beyond them,
as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Class
     - Partition
     - Top
   * - key broadcast
     - ``cmd_key`` pins and the key register
     - broadcast registers, and nets into the partitions' ``cmd_*`` pins
   * - answer return
     - nets into the ``rsp_*`` pins, the partition merge and the answer
       registers
     - the partitions' ``rsp_*`` pins into the spine registers
   * - install
     - ``cmd_op``, ``cmd_index`` and ``cmd_subtable``, the slot index and
       operation registers, the install buffers and the insert and remove
       registers
     - ``ins_*`` ports and the install sequencer
   * - configuration
     - ``cfg_*`` pins and ``u_cfg``
     - APB ports, APB slave and registers, the partitions' ``cfg_*`` pins
   * - clock
     - nets from ``clk`` through buffers, inverters and clock gates
     - the same from ``clk`` and ``apb_clk``
   * - reset
     - ``rst_n``
     - ``rst_n``, ``apb_rst_n``, the reset synchronizers and the partitions'
       ``rst_n`` pins
   * - scan enable
     - ``scan_en``
     - ``scan_en``
   * - other
     - every other net
     - every other net

Clocks. Every clock net that drives no register, SRAM or register file
clock pin is routed at double spacing on every layer, at its own width.
The tree builder gives such a rule only to the upper half of the ungated
tree (19 of the partition's 622 clock nets, 53 of the top's 208), so the
route stage of each level gives the same spacing to the other clock nets
above the registers (``flow/crosstalk_rules.tcl``). Leaf nets at the
registers keep the default spacing. The screen fails on a clock net above
the registers without a rule that doubles every layer's spacing.

Fixes. The route stages of both levels repair setup and hold with the
router's crosstalk terms on and the rest of its sign-off estimate neutral,
as the screen times them. Hold on the placed design is padded on sign-off's
own timing alone, because padding placed on estimates stays in the layout.
Padding placed before routing also outlives its need where later setup
repairs and the routed wires slow the same paths: in the layout of run
121, 360 of the 397 hold cells of the top's repairs on the global routes
had more than 30 ps of hold to spare. The top's functional ECO therefore
first removes, after its setup repair, the hold cells of earlier repairs
whose every hold path, at SS and FF with the terms on and off and with
the shift paths timed too, keeps 20 ps without them
(``flow/hold_trim.tcl``), and its hold repairs then pad again any end under
its margin. In run 127 it removed 287 cells.
On the routed design hold is padded first to 4 ps with the terms on and
then to the routed margin on sign-off's timing (8 ps on the partition, 6 ps
on the top and 12 ps on the top's input ports), so that the crosstalk is
not paid for twice. Between the two, the partition's ECO pads the SRAM
inputs alone to 8 ps with the terms on: every input of a standard cell and
every output port is left out of that pass. In run 120 the pass padded 84
SRAM write data pins, 14 address pins and one write enable with 92 hold
cells, and the same pass with the SRAM inputs alone gives the same layout
(run 124). The wider margin allows for the difference
between the flow's routed extraction and sign-off's, which left one SRAM
write data pin of release 1.3 at -0.2 ps with the terms in the screen,
where the ECO read +4.1 ps (run record 026). Flop inputs keep 4 ps, and the
worst of them reads +3.4 ps at FF with the terms in run 120. The repairs
keep the router's layout parts and noise cures off (run record 017).

Port windows. The top's input port paths must meet setup at SS and hold
at FF with the crosstalk terms together, and the ECO's last hold padding
runs on sign-off's own timing, where such a path keeps 130 to 190 ps of
setup. Once the functional ECO has routed, a round on its routed extraction
therefore sizes the buffers, inverters and delay cells on the worst setup
and hold paths of each input port's first register, with both corners and
the terms on (``flow/top/port_window.tcl``). For each cell it takes the
narrowest size of the cell's own threshold voltage that brings both slacks
through the cell to their targets, or else the size that comes nearest,
with buffers and delay cells taking each other's sizes and inverters only
inverters. The targets are given in the following table, in ps of the
flow's extraction. They cover the difference between that extraction and
sign-off's on the north strips (32 ps of setup) and on the lookup inputs
(7 ps of hold), read on release 1.3.2.

====================== ============ =========== ==================
Ports                  Setup target Hold target Port cell sizes
====================== ============ =========== ==================
``ins_*``              40 ps        10 ps       BUFx3 to BUFx6f
``lkp_*``, ``res_*``   5 ps         10 ps       BUFx3 to BUFx12f
====================== ============ =========== ==================

A port cell stays a buffer no weaker than its own and grows only into the
free sites beside it, so that it stays at its pin. The changed cells are
legalized, and the nets whose pins changed or moved are routed again. A
net of 50 um or more is held to the span of layers that its wire used,
which for every strip is M2 to M7, so the hold keeps nothing (Maipo-MFC
Design Review, section 4.8, H1). A first trial that let
the port cells grow without that bound moved 30 of them beyond 10 um from
their pins (run record 031).

Drive floor. After the setup repair on the global routes, every signal net
whose pins span more than 30 um, or whose load on the global routes is
above 10 fF at SS, must be driven by a cell of at most 7.5 kOhm drive
resistance at SS, which the kit's x2 cells meet. Its driver takes the
smallest stronger cell of its own function and threshold voltage that
meets the floor, or keeps its cell and gets one BUFx4 beside it
(``flow/drive_floor.tcl``). Nets of ports and blocks, clock nets, tie and
spare cells and cells that the flow holds (port cells, repeaters) are left
alone. The floor took 828 partition drivers and 504 of the top's to a
stronger cell and buffered 31 and 185 (runs 120 and 121).

Broadcast spacing. At the top, every net into a partition's ``cmd_*`` pin,
and each net of its buffer chain back to the broadcast register, is routed
at double spacing on every layer (``flow/crosstalk_rules.tcl``, 2,536 nets
in run 121). The north port cells are SLVT, because each drives about
140 um of M7 over a partition to its repeater in the spine.

Causes. So that a fix can be sized before it is chosen, the screen also
counts the nets over the bound, and the ends that miss with the crosstalk
terms, by cause (``causes.tsv`` of each level). The causes change no
verdict. A net may have several causes, and its primary cause is the first
of them in the following table, or none. An end takes the causes of the
net on its path whose stage delay the terms change most, where a stage runs
from the input of the net's driver, or from the launching clock pin, to the
net's load on the path.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cause
     - Rule
   * - hold padding
     - the net is driven by or drives a hold delay cell (``HB*``) or a hold
       buffer of the repairs (``hold<N>``)
   * - port wire
     - the net is driven by an input port or one of its cells, or drives an
       output port or one of its cells, or at the top meets a partition pin.
       A port's cells are the buffers, inverters and delay cells on its own
       net and those chained to them one load at a time, such as the
       repeater of each north input of the top.
   * - one neighbour
     - one neighbour takes more than half of the net's coupling
   * - driver strength
     - the driver is an x1, x2, xp33, xp5 or xp67 cell, or R x C exceeds
       50 ps at SS or 25 ps at FF
   * - layer
     - more than half of the net's routed length lies on one layer

The time constants of the driver rule are about twice the median fastest
edge of the partition's nets (26 ps at SS, 14 ps at FF). A driver that slow
leaves 65 to 78% of the charge that a median edge of either level couples
in, so a coupling share of 0.39 to 0.46 alone puts its net over the bound.
For the one neighbour the screen also gives the neighbour's class and
whether both nets are bits of one bus (their first drivers behind buffers
differ only in bit indices). Each end is further given by the kind of its
start and end point.

8.4.1 Calibration
~~~~~~~~~~~~~~~~~

``make crosstalk-calibrate`` simulates the worst cases of both routed levels
in ngspice with the kit's BSIM-CMG models and its extracted cell netlists
(``asap7sc7p5t_28_R``, ``_L`` and ``_SL`` by the master's suffix), at SS
(``7nm_SS``, 0.63 V, 100 C) and FF (``7nm_FF``, 0.77 V, 0 C). It reads each
level's sign-off extraction, the net and endpoint tables of ``make
crosstalk`` and the routed database, and builds its decks by the rules of
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Rule
   * - glitch nets
     - at each corner the three worst nets of each class by r, the three
       worst by r without W(k), and the three nets of the level whose r the
       wire raises most
   * - victim
     - every resistor, ground capacitor and pin load of the net, its driver
       cell holding 0 and then 1 with the input values that leave the fewest
       conducting paths, and its first six receivers as cells with their
       other inputs at values under which the victim sets their output.
       Further receivers, macros and partition pins are loads of their
       Liberty capacitance, and a macro driver is its drive resistance.
   * - aggressors
     - every coupled net with a timed edge, kept on its wires from the
       driver to the coupled nodes, with each other branch's capacitance
       where it leaves them. Couplings between two of them are capacitors,
       all others go to ground. The six largest couplings are driven by
       their own cells from a ramp of their input net's fastest edge, the
       rest by an ideal ramp at the driver pin with the net's own fastest
       edge. All switch towards the other rail, aimed to cross
       mid-supply at their drivers at one time. Where a cell misses that
       time by more than 10 ps, the deck is run again with the cells' ramps
       moved, up to three runs for a glitch case and two for a delay
       stage. A glitch case whose cells still miss it by more than 10 ps
       in its third run fails, since a late aggressor lowers the peak.
   * - glitch figure
     - the largest move from the held level at the driver pin and at every
       receiver pin, over both held levels
   * - delay paths
     - the two worst setup endpoints at SS and the two worst hold endpoints
       at FF by slack with the router's crosstalk terms on, over both modes
   * - delay stage
     - the cell and the wire after it whose delay the terms change most on
       that path, timed from its path input to the next path pin with the
       aggressors quiet, then switching against the stage (setup) or with
       it (hold), from 80 ps before to 100 ps after the quiet output's
       mid-supply crossing in 20 ps steps, on in 20 ps steps (four at a
       time) up to 300 ps after it while the last step is the worst, and
       10 ps either side of the worst step within that span. The stage's
       delay ends at the receiver pin's last mid-supply crossing, and a
       step whose last crossing comes more than 1 ps after its first is
       marked in the table and noted as pulled back across

Flops and clock gates are set by a clock pulse before the measured window,
so that no latch starts from an operating point of its own choosing. The
check fails where a simulated peak exceeds VDD times r, where a deck does
not run to its end, where a measure is missing, or where a glitch case's
aggressors cross more than 10 ps apart after its third run. The delay
comparison judges no bound, because the router's terms remain the delay
rule of this section, but a stage fails where the worst of its 20 ps
steps lies at an end of the sweep by more than 0.5 ps over the step
beside it, since its worst is then not known. The table gives each
stage's verdict, decided or undecided.
``make crosstalk-calibrate-sweep-bad`` ends the partition's sweep at
20 ps after the crossing, before the peak of its worst setup stage, and
must see the check fail as undecided. ``make crosstalk-calibrate-bad`` judges the partition's
``_05760_`` at FF by r without W(k), under which its far end reads more
than the estimate (273 mV simulated against 185 mV on release 1.3.1), and
must see the check fail. Its earlier net, ``scan_en``, reads 1 mV since
release 1.3 put its port cell at the pin, and no longer fails.

Nets over the bound. ``make crosstalk-leftovers`` simulates every net that
the screen lists over the bound at SS and FF (``over.SS.tsv`` and
``over.FF.tsv``), and every net under the bound whose estimate exceeds the
least margin of one of its receivers at either held level, with the victim,
aggressor and receiver rules of the table above, and holds the peak at each receiver pin, with the victim held
at 0 and at 1, against that receiver's DC noise margin. The margin of a
cell input is read where the first stage that it drives reaches unity
gain, with the cell's other inputs as the decks hold them, from the held
level towards the other rail (the low margin for a victim held at 0, the
high margin for one held at 1). It is found once for each master, pin and
corner. The sweep runs in transient over 20 ns from rail to rail, because
a DC sweep found no first point on many flops at FF. Where both converge,
the slow sweep reads 0.1 to 1.8 mV above the DC sweep. SRAM pins,
partition pins and ports take the smallest margin of the small gates of
section 8.4 (``make noise-margin``) at the same corner and held level (206 and 239 mV at SS, 241 and 277 mV at
FF) and are marked as such. The table of each level gives, by net and
corner, why the net was taken (over the bound, or under it and over a
receiver's margin), the estimate, the largest peak at each held level and
where it falls, the receiver with the least margin left, its peak and
margin, the margin left and the spread of the aggressors' crossings, and
ends with the counts of nets taken, and of nets under and over their
margins. A glitch deck that stops with a time step too small runs again
with steps of at most 0.5 ps and then 0.1 ps, and a margin sweep with
trapezoidal steps and then gear steps of at most 1 ps. The check fails
where a peak exceeds its receiver's margin, where a deck fails or misses a
measure, where the aggressors of a case cross more than 10 ps apart after
its third run, where a listed net has no line, and where
a corner that is asked for (SS and FF by default) has no extraction.
``make crosstalk-leftovers-bad`` scales the couplings of the partition's
``net1496`` by 3 in a copy of the SS extraction and must see the check
fail on that net.

9 Power Grid and IR Drop
========================

9.1 Budget
----------

Static drop is limited to 3% per rail, 18.9 mV at 0.63 V. The drops of the
two levels add, so the limit is split into 0.5% (3.15 mV) for the partition
and 2.5% (15.75 mV) for the top. The partition is fed along its M6 pins over
its whole area and needs little. The top carries all current through
ASAP7's thin M8 and M9.

9.2 Macro power
---------------

The specification's macro powers are summed in the following table.

======================== ======== ===== =========
Macro                    Power    Count Total
======================== ======== ===== =========
``fakeram_256x64``       2.0 mW   32    64.0 mW
``fakeram7_128x64``      1.5 mW   32    48.0 mW
``fakeregfile_128x64``   2.5 mW   2     5.0 mW
total                                   117.0 mW
======================== ======== ===== =========

A slice draws 2 x 2.0 + 2 x 1.5 = 7.0 mW over 45.44 x 63.6 = 2,890 um2
(2.4 W/mm2), and a partition 28 mW over its 200 x 63.6 um macro band
(2.2 W/mm2), so the macro bands draw about 2.3 W/mm2 from the macros alone.
The cells' power comes from the workload run of the testbench. The top's
grid is sized for 2.8 W/mm2 to cover it.

9.3 Top grid and bump pitch
---------------------------

The top is fed over pad footprints on its M9 straps that model the chip's
bumps above it. The pads are 16 um squares, and the feed points lie on the
rail's M9 straps inside each footprint. M8 and M9 carry straps 1.6 um wide,
one of each rail every 8 um, so each layer covers a fraction f = 0.2 of the
area for each rail. The spacing p of a rail's pads is derived from the
current density at 2.8 W/mm2 and M9's sheet resistance of about 0.4 ohm per
square in the sign-off extraction, with M8 taken the same::

    J     = 2.8 W/mm2 / 0.63 V              = 4.44 uA/um2
    drop  = J x 0.4 ohm x p^2 / (8 f)
    p = 50 um:   4.44e-6 x 0.4 x 2500 / 1.6 = 2.8 mV  (0.44%)
    p = 54 um:   4.44e-6 x 0.4 x 2906 / 1.6 = 3.2 mV  (0.51%)
    p = 100 um:                             = 11.1 mV (1.8%)

The formula is the midpoint drop of a strap between two pads of its rail,
gathering the current of one strap pitch. A sheet model of the mesh
(2.0 ohm per square in each direction) fed at the 16 um pads gives 2.4 mV at
50 um. At 50 to 54 um the mesh takes about a fifth of the top's 15.75 mV,
and the rest is left for the vias and M7 stripes down to the partitions' M6
pins and for the spine's cell grid. At 100 um less than 5 mV would be left.
M7 carries a 0.544 um stripe of each rail every 5.4 um, so that no point of
a partition's 0.288 um M6 pin lies more than 2.7 um of M6 from a via up to
M7. The drop analysis loads each partition's current at the middle of each
of its M6 pins, on the partition's vertical centre line. The stripes are
placed so that each centre line lies 1.40 um from the nearest VDD stripe and
1.30 um from the nearest VSS stripe (where those distances were 0.89 um and
1.81 um the VSS drop read 2.86% against 2.44% for VDD), and a further pair of
M7 stripes straddles each centre line 0.42 um to each side. With the 5.4 um
stripes alone the drop at the centre lines read 2.74% on VDD and 2.70% on
VSS.

The pads stand on a checkerboard that is fitted to the partitions, with VDD
and VSS alternating along every row and every column. A column runs through
the centre of every partition, and the 213.192 um between the west and east
partition centres hold five column pitches of 42.638 um. Every partition
centre lies midway between two rows, and the 161.73 um between the south and
north partition centres hold six row pitches of 26.955 um. A rail's nearest
pads are therefore 50.44 um apart on the diagonals and 53.91 um apart along
a column, close to the 50 um of the derivation. Each partition centre has a
pad of one rail 13.48 um north of it and a pad of the other rail 13.48 um
south of it, on its own vertical centre line, and mirroring the pads about
the partition's horizontal centre line exchanges the rails. The die's
vertical centre line falls midway between two columns, and mirroring about
it exchanges the rails as well, so both rails have the same number of pads.
Every row and every column holds both rails, so the die's edges cut both
rails' pads alike. A lattice of each rail that is placed without regard to
the partitions brings one rail's pads nearer to a partition than the
other's, and can leave one rail a row short on the die.

The bump map over the top's 451.656 x 283.77 um die is given in the following
table. Pad centres are measured from the die's lower left corner, with
columns counted by i from the west and rows by j from the south.

================================ ===========================================
Item                             Value
================================ ===========================================
columns                          x = 33.955 + 42.638 i um, i = 0 to 9
rows                             y = 20.588 + 26.955 j um, j = 0 to 9
VDD pads                         50, where i + j is even
VSS pads                         50, where i + j is odd
partition centres                on columns 2 and 7, midway between rows 1
                                 and 2 and between rows 7 and 8
nearest pads of one rail         50.44 um on the diagonal, 53.91 um along a
                                 column
nearest pads of the two rails    26.955 um along a column
partition centre to its pads     13.48 um, one pad of each rail
current per pad                  10.2 mA at 2.8 W/mm2
================================ ===========================================

Each pad gathers the current of 2 x 42.638 x 26.955 = 2,299 um2. The feed
points of the IR check are generated from this map and the top's M9 straps,
with two straps of the pad's rail under every pad and four points on each.
The figures are estimates until the early grid-only run of the top with the
stated macro powers and the IR check of the sign-off command on both levels.

10 Size and Test Structures
===========================

10.1 Cells
----------

The cell estimates follow. SLVT cells are at most 28% of each level's
cells. The repairs that see crosstalk take SLVT freely at the top, so its
fill stage returns SLVT cells to LVT, whose cells have the same footprint,
until the share is 27%. It takes the cells of most setup slack with the
router's crosstalk terms on, timed on the routed extraction with the
constraints read after it, and none with less than 60 ps, and leaves the
port cells, spares and clock cells alone.

========== ======= =========================================================
Level      Cells   Contents of note
========== ======= =========================================================
partition  24,000  1,536 mask flops, 1,024 metadata filter flops, 1,156
                   install buffer flops (four copies)
top logic  15,000  request and broadcast registers, sequencer, merge,
                   registers, 256 hit-bit flags
block      111,000 4 x 24,000 + 15,000, with 66 macros
========== ======= =========================================================

``SUBTABLES`` is set to 3 or 4 after the first synthesis, whichever brings a
partition nearest 24,000 cells. The first synthesis gave 23,681 cells with
4 subtables and 18,132 with 3 (run record 001), so ``SUBTABLES`` is 4.

The cells of both levels are counted by ``make cell-count``, which reads the
synthesized and the routed netlist of each level without a timer. It sorts
every instance by its cell and by the name that the layout steps give it,
finds the clock tree by tracing back from the clock pins, and leaves fill,
tap and decap cells out. The counts of the layouts of runs 34 and 38
follow for release 1.0, release 1.1 (runs 42 and 49) and release 1.2
(runs 79 and 80). The counts of release 1.2 hold its spares, 679 a
partition and 326 at the top, among logic and flops. Every build
changes them, and ``make cell-count`` prints them for the netlists in the
build folder, with the time at which each was written.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Kind
     - Partition, synthesis
     - Partition, routed 1.0 / 1.1 / 1.2
     - Top's own, synthesis
     - Top's own, routed 1.0 / 1.1 / 1.2
   * - logic
     - 18,142
     - 18,089 / 18,086 / 18,692
     - 4,456
     - 4,448 / 4,514 / 5,218
   * - flops
     - 5,721
     - 5,721 / 5,721 / 5,786
     - 2,685
     - 2,685 / 2,685 / 2,711
   * - clock gates
     - 117
     - 117 / 117 / 117
     - 4
     - 4 / 4 / 4
   * - clock tree
     - 0
     - 504 / 504 / 577
     - 0
     - 194 / 202 / 233
   * - port buffers
     - 0
     - 501 / 501 / 501
     - 0
     - 499 / 938 / 1,021
   * - hold buffers
     - 0
     - 4,919 / 528 / 506
     - 0
     - 4,735 / 1,019 / 681
   * - repair buffers
     - 0
     - 1,616 / 1,619 / 1,398
     - 0
     - 8,532 / 3,235 / 2,852
   * - cells, total
     - 23,980
     - 31,467 / 27,076 / 27,577
     - 7,145
     - 21,097 / 12,597 / 12,720

As placed, release 1.2 has 4 x 27,577 + 12,720 = 123,028 cells, spares
included, against the estimate of 111,000, 120,901 in release 1.1 and
146,965 in release 1.0.

A partition at synthesis is within 0.1% of its estimate, and layout adds
about 3,100 cells to it, nearly all of them buffers. In release 1.0 it added
7,500, most of them hold buffers on scan hops (1,924), on paths into the
SRAMs' address and data pins (1,929) and on paths into flops' data inputs
(800). Release 1.1 regroups the scan chains by clock tree leaf once the tree
is built, clocks the SRAMs 50 ps ahead of the registers, pads hold before
routing only where the estimates miss, and on the routed partition to 8 ps
(run record 015). Of the 528 hold buffers left, 380 pad the paths from the
command pins into the key register. The largest groups of repair buffers
lie on the key register's fan-out to the four hash networks and on the scan
enable.

The top's own logic is 7,145 cells at synthesis, about half its estimate.
Of its 2,685 flops, 1,536 hold the key (the request register, two broadcast
copies and the install key) and 256 are the hit-bit cleared flags. About
1,800 of its logic cells are inverters at flop outputs, because the flops
that synthesis uses have only an inverted output. The rest is a two-way
multiplexer on each key bit ahead of the broadcast registers, the merge's
rank compares, the register decode and the counters. The estimate was made
when the plan still held a result FIFO at the east end and left room for
register stages of the key along the spine. The RTL has neither,
because credits are reserved at acceptance and no result waits
(section 5.3), and the key reaches the partitions within the cycle from the
broadcast registers.

Layout adds 5,452 cells to the top in release 1.1 (13,952 in release 1.0).
Of release 1.0's 8,532 repair buffers, 5,071 were put on nets into and over
the partitions against crosstalk, which no sign-off limit asks for, and of
its 4,735 hold buffers 3,475 padded the input port paths with plain buffers
to a margin of 25 ps. Release 1.1 turns that repair off, pads with delay
cells, and pads the input ports on the routed top alone, to 12 ps, the
largest difference between the flow's timing of those paths and sign-off's
on the release 1.0 layout (run records 014 and 015). Of its 1,019 hold
buffers, 881 lie on the paths from the ``lkp_key`` and ``ins_key`` ports
into their registers, about one delay cell each, and 1,821 of its 3,235
repair buffers on the key behind the request and broadcast registers. As
placed, the top's own cells are within its estimate.

Release 1.2 adds the spares and places the top's port cells at their pins
(section 7.6). Each north input then drives a repeater as well, which the
cell count puts among the logic. The top's hold buffers fall from 1,019 to
681, because the port cells and repeaters of the north inputs now carry
about 120 um of M7 each, whose delay the hold paths from those ports keep.

10.2 Scan
---------

All flops are scan flops, and no chain exceeds 1,200 flops. A partition has
8 chains, declared in its RTL and tied low until they are stitched. The top
stitches its core-domain flops in 7 chains and its APB-domain flops in 1, so
no chain crosses between clocks, and brings out 40 chains in all
(Maipo-MFC Interface and Register Reference, section 2.1). Chains are
stitched by location after a first placement and regrouped once the
clock tree is built, so that each chain visits its flops leaf by leaf and a
hop between two flops of one leaf buffer needs no hold padding. Both clocks
shift at 100 MHz. The spare flops of section 10.4 are scan flops on no
chain.

10.3 Clock gates
----------------

Clock gates are ICG cells behind ``mfc_clock_gate``, on the masks, the
filter flops and the pipeline stages. Their test enable is ``scan_en``, so
gated flops shift. Where a gated flop needs the reset, the gate's
enable is forced while the reset is asserted.

10.4 Spare cells
----------------

Both levels carry clusters of spare cells, so that a gate-level fix made
after the base layers are frozen needs a change of metal and vias only. The
clusters are placed by a stage of their own after detailed placement,
``3_4_spares`` in the partition and ``9_1_spares`` at the top, and the clock
tree stage reads that stage's database. Both stages run the same procedures
(``flow/spare_cells.tcl``) with the settings of their level. Every spare's
instance name begins with ``spare_`` and the number of its cluster
(``spare_07_NAND2x1_1``, ``spare_07_TIEHIx1_0``), and the scan scripts, the
checks and ``make cell-count`` find the spares by that prefix.

One copy of the cluster mix is listed in the following table with the fix
that each cell serves. ASAP7 has no 2:1 multiplexer cell, so AO22 takes its
place, with the select inverted by the INVx2 of the same cluster.

=========== ================ ================================================
Cell        Inputs tied      Use in a fix
=========== ================ ================================================
INVx2       high             inverted signal or select
BUFx2       low              buffer on a long or heavily loaded net
NAND2x1     low              qualifier on a signal, or AND with the inverter
NOR2x1      high             qualifier on a signal, or OR with the inverter
AOI22x1     high             two-term AND-OR, or AOI21 with one input left
                             on its tie
OAI22x1     high             two-term OR-AND, or OAI21 with one input left
                             on its tie
XOR2x1      high             compare and parity bits, and the hash matrix's
                             own function
AO22x1      high             2:1 multiplexer
SDFHx1      low (D, SI, SE)  register or pipeline stage, of the scan flop
                             type that the scan swap uses
=========== ================ ================================================

Each gate's inputs are tied to the level at which the kit's TT Liberty gives
that gate the lower leakage (a NAND2 leaks 54 pW with both inputs low and
101 pW with both high, a NOR2 31 pW with both high and 97 pW with both low).
Every input is tied through a TIEHIx1 or TIELOx1 cell of the same cluster,
never to a rail, with at most 18 inputs on one tie cell, which with its
wire loads the tie cell with about 20 fF. The kit's
Liberty sets no capacitance or fanout limit on a tie output, and the
constraints set no fanout limit. Every output is left open. With its inputs
tied, no spare toggles in either mode, and a spare flop captures a constant
low on every clock edge, so the spares draw power at the spare flops'
clock pins and in leakage alone. The gates and tie cells are held with
dont_touch, which also keeps each tie net whole against the
router's repair, which would otherwise give every tied input a tie cell of
its own.

10.4.1 Placement
~~~~~~~~~~~~~~~~

Fixes fall most often in control logic, so each control unit below gets a
cluster of its own at the median position of its registers, which are found
by instance name in the placed database and taken to the nearest point on a
row. A pattern that captures an index gives one cluster for each value, so
each subtable's install slot control has its own. The units are listed in
the following table.

========= ==================== ============================================
Level     Unit                 Registers
========= ==================== ============================================
partition command decode       ``slot_*``, ``pipe_*``
partition install slot control ``g_subtable[N].u_subtable.insert_*``,
                               ``remove_*``, ``buffer_armed``
partition rank compare         ``u_merge.*``
partition configuration        ``u_cfg`` access, enable, rank, flush and
                               read data registers
top       install sequencer    ``u_install_seq.*`` but the install key and
                               index
top       core registers       ``u_regs.*`` but its synchronizer
top       APB slave            ``u_apb_slave.*`` but its synchronizers
top       synchronizers        ``*_sync.*``
top       merge                ``u_merge.*``
top       result port          ``u_result_port.*``, credit counter included
========= ==================== ============================================

The flops of the APB slave's cluster are on ``apb_clk``, so that a fix in
the APB domain finds a flop on its own clock. All other spare flops are on
``clk``.

The rest of each level is covered by as few further clusters as a greedy
choice finds. Every logic cell's centre and every row are gathered on a 4 um
grid, and each round takes the row point that reaches the most cell
positions not yet within the cover radius of a cluster, until none is left.
A cluster whose positions all lie within reach of others is then dropped. At
the top every port pin is a position to cover as well, at the cover radius
less 10 um, because a port's first or last cell may stand that far from its
pin. The cover radius is smaller than the reach limit below, which leaves
room for legalization and for the cells that the clock tree and the repairs
add later. The settings of each level are given in the following table.

========= ============ ============== ============
Level     Cover radius Control copies Other copies
========= ============ ============== ============
partition 25 um        3              2
top       32 um        1              1
========= ============ ============== ============

The copies are copies of the mix, in a cluster beside a control unit and in
any other cluster. Every cell of a cluster is put at the cluster's point,
and the legalizer then finds the spares their sites with every other cell
locked, so no placed cell moves. In release 1.2 (runs 79 and 80) the
cells of a partition cluster end within 2.4 um of its point. At the top the
four clusters in the north strip (section 7.6) stand among port cells that
fill up to 84% of its rows, and one of them ends 23.6 um from its point.
The strip's clusters carry no flop, so that no clock leaf has to reach
the strip, and join its exclusive region.

10.4.2 Clocking and scan
~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops are connected to the ungated clock net before the clock tree
stage, so the tree builder hangs them on its leaves like any other register,
and a later metal change needs no clock edit. They are left free of
dont_touch, because the tree builder stops on a sink under dont_touch. The
spare flops therefore count in every clock figure of their level: the skew
and latency that sign-off reports, and the mean clock arrival from which the
port budgets count. In release 1.2 sign-off gives the partition a register
skew of 41.3 ps and a port skew of 19.7 ps (56.7 and 29.9 ps in release
1.1). At SS the latest clock arrival of the partition is a spare flop's,
about 4 ps after its latest functional register, so the partition view's
``max_clock_tree_path`` is that spare flop's. Its effect on the register
mean is under 0.1 ps.

Spare flops are scan flops off the chains. Their scan inputs and scan
enables are tied low, so they capture their tied D input in both modes and
are never shifted. The chains are stitched before the spare stage runs, and
the chain regrouping after the clock tree, the floorplan check and the scan
shift test's chain tracer leave every ``spare_*`` flop out and report how
many they left. The buffer census classes the spare flops' clock pins as a
group of their own.

10.4.3 Counts and reach
~~~~~~~~~~~~~~~~~~~~~~~

Spares (gates, flops and their tie cells) must be 1.5 to 3% of their level's
placed cells, counted as in sign-off without fill, tap and decap cells and
with the spares included. No logic cell may lie farther than 40 um from a
spare. The distance is Manhattan, from the centre of the logic cell to the
centre of the nearest spare gate or flop, because a metal change is routed
along the layers' directions. Tie cells do not count, as no fix is made from
them. Logic cells are every placed standard cell but fill, tap, end cap and
decap cells and the spares.

``make spare-reach`` prints these figures for the routed database of each
level (``6_final`` and ``15_fill``) with the farthest logic cell, and fails
outside either limit. ``make spare-reach-bad`` removes from a scratch copy
of the partition the cluster whose loss leaves a cell farthest from the
others, and must see the check fail. The results of release 1.2 (runs 79
and 80) are given in the following table.

============================== ================== ==================
Figure                         Partition          Top's own
============================== ================== ==================
clusters, control and others   7 + 22             6 + 24
spare gates                    520                240
spare flops                    65                 26
tie cells                      94                 60
spares                         679                326
placed cells                   27,577             12,720
share                          2.46%              2.56%
farthest logic cell            34.8 um            34.0 um
============================== ================== ==================

The partition's farthest cell is ``clkbuf_sram_15``, the clock buffer that
the clock tree stage puts beside an SRAM at the top of a channel, and the
top's is a logic cell at the north side of the spine. Every port cell of
the top, in the north strip too, lies within reach.

10.4.4 Metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change keeps every placement, the fill and the taps, and every
layer below the routing, the cells' own M1 and the contacts to it included.
It may change V1 and the signal wiring above it, on M2 to M6 in the
partition and M2 to M7 at the top, and leaves the supply wiring as it is. A
spare is taken into use by cutting its used inputs off their tie net and
wiring them, and its output, to the nets of the fix. The inputs that the fix
does not use stay on their tie net, and the tie cell stays in place. A spare
flop keeps its clock, and its scan input and enable stay tied, so it stays
off the chains. An ECO's own sign-off configuration holds the base layers
frozen and names the spares that it connects under the exceptions of its
``[frozen]`` table.

10.5 Crossing ECO on the frozen top
-----------------------------------

Release 1.6 carries the APB crossing of section 2.3 as a functional ECO on
the routed top of release 1.3.3, because the top that release 1.5 laid out
again with the crossing fell behind release 1.3.3's on the crosstalk screen
and the cell count (run record 033). The top's RTL, testbench, design
descriptions, layout flow and router settings are frozen at release 1.3.3,
and ``make route-top`` rebuilds its routed database byte for byte. The
partition is unchanged. The RTL and testbench changes of releases 1.4 and
1.5 are kept as the patch ``eco/crossing.patch``, which ``make eco-source``
applies to a copy of the sources in ``build/eco/src``, and ``make
eco-synth`` synthesizes the top from that copy. The layout changes of
release 1.5 (sign-off's extraction in the ECO stages, two repair passes, a
port window round by threshold voltage and the credit register at its pin)
are not in the frozen flow.

Netlist patch. ``eco/netlist_patch.py`` compares the frozen top's netlist
after its clock tree (stage ``10_clock``) with the synthesized ECO netlist.
Both are simulated on the same 32,768 random values at every register
output, macro and partition output and input port, drawn from a fixed seed
by source name. Every register input, macro and register file input and
output port whose values differ is an end. The logic that drives an end in
the ECO netlist is copied gate by gate down to registers, ports and macro
outputs. A net of the frozen layout with the same values stands in for a
copied net only where both depend on the same ten or fewer sources. The
random values then miss one of their at most 1,024 cases with a chance of
about one in 10^11, so equal values mean equal functions. Frozen cells that
drive nothing afterwards are removed. The sign-off equivalence check proves
the patched netlist equal to the ECO netlist. The patch of release 1.6 is
summarized in the following table.

=============== ===== ===============================================
Item            Count Of which
=============== ===== ===============================================
ends            659   256 hit-bit cleared flags, 256 register file
                      write data and write mask pins
cells added     1,886 55 registers
cells removed   1,173
=============== ===== ===============================================

Layout. ``eco/functional.tcl`` applies the patch to the frozen top's
``10_clock`` database, whose placement and clock tree stay. Each new cell
starts at the mean place of the cells that share its nets, drawn three
times as strongly to its loads as to its drivers, and a cell that lands in
a 3 um bin already filled above 45% goes to the nearest bin with room. The
new cells are then legalized with every old cell locked. The top flow's
own stages ``11_route_global`` to ``15_fill`` run unchanged on the patched
database in ``build/eco/top`` (``make eco-top``), so every wire of the top
is routed anew, with the rules and repairs of section 8.4.

The patch was tried on three stages of the frozen top, with the results
given in the following table (run record 034).

=================== ================================= =========================
Stage patched       Stages after the patch            Result
=================== ================================= =========================
``15_fill``         the nets that the patch changed   not closed, 7,770
                    routed again                      violations left in the
                                                      hit-bit register column
                                                      and the APB block
``11_route_global`` ``12_route_detail`` to            closed, crosstalk screen
                    ``15_fill``                       much worse than release
                                                      1.3.3
``10_clock``        ``11_route_global`` to            closed, used
                    ``15_fill``
=================== ================================= =========================

On the routed top the new cells crowd the hit-bit register column and the
APB block, where the frozen wires leave no tracks for them.

Clocks and scan. Each new register is clocked from the leaf net of its
clock whose driver is nearest. It is then made the scan flop of its drive
(``SDFHx1`` to ``SDFHx3`` for ``DFFHQNx1`` to ``DFFHQNx3``) and enters its
chain just ahead of the nearest scan flop on the leaves of its clock,
taking that flop's scan input and enable. A new register therefore never
ends a chain, and the 40 chains keep their ports.

Sign-off. The ECO has its own sign-off configuration,
``signoff/mfc_top_eco.toml`` (``mfc_top-eco``), with the top's locked
limits, a ``[frozen]`` table that holds its ports, pin shapes, pin order
and outline to release 1.3.3's DEF, and targets of its own, at least
10 ps of setup and 5 ps of hold slack at sign-off, so that later changes
in metal alone start from a met layout.

11 Sign-off Figures
===================

The testbench prints the following lines, whose names the locked limits
use. The values measured are given in the README with the commit that
produced them.

=================================== ========== ===========================
Line                                Run        Bound
=================================== ========== ===========================
``FIGURE lookups_per_us N``         workload   at least 992
``FIGURE latency_max_cycles N``     workload   at most 17
``FIGURE capacity_entries N``       capacity   the configured capacity,
                                               at least 16,384
=================================== ========== ===========================

The workload run offers a lookup in every cycle with one install for every
1,000 lookups and returns each credit 4 cycles after its result. The
capacity run fills all slots of all buckets of all subtables and looks
each entry up. The other runs are listed below.

=========== ===============================================================
Run         Cases
=========== ===============================================================
ordering    installs against lookups of the same entry, duplicate
            signatures, install and completion handshakes
control     enables, masks and ranks, flushes under load
credits     withheld and late credits, at most 32 results outstanding
apb_hits    hit-bit snapshots and clears under hits to the same macro
core_reset  core reset alone in mid-traffic, first access after it
apb_reset   APB reset alone in mid-access, first access after it
mixed       random installs, register accesses, enable changes, credit
            holds and hit-bit reads under full traffic (two seeds)
filters     exact-match subtables, the zero-signature substitute, keys one
            hash output bit away from an entry (every bit of every group),
            keys that share all or all but one hash group of an entry,
            flushes probed with keys that only a stale filter bit could
            pass, and every metadata index of each subtable of partition 0
            looked up right after its insert
reset_cuts  each reset alone placed at every core cycle of an access's life:
            apb_rst_n in every kind of access and in an ENABLE write held
            by an install, then the first access allowed, apb_rst_n
            between a setup phase and its access edge with random values on
            the idle bus, a low-half hit read whose answer apb_rst_n
            discards, rst_n in reads and mask or rank writes, and a
            low-half hit read whose master leaves after the first, second
            or third edge after apb_rst_n falls, each hit in exactly one
            snapshot that the master took
=========== ===============================================================
