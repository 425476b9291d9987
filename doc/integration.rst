==============================
Maipo-MFC Integration Notes
==============================

.. ---------------------------------------------------------------------------
.. integration.rst  notes for chip integration of Maipo-MFC
.. ---------------------------------------------------------------------------

1 Block
=======

Maipo-MFC is the wildcard megaflow lookup cache of the 400 GbE NIC, one
instance per port. It takes one lookup per cycle from the parser and
returns a hit flag and an entry index to the action stage. The flow-offload
engine installs and removes entries, and software reaches the registers
and hit bits over APB3.

The block is delivered as the hardened top ``mfc_top`` (451.656 x 283.77 um),
which contains four placed copies of the hardened partition
``mfc_partition`` (202.176 x 117.72 um) and 66 SRAM macros. It is built on
ASAP7 for 1.0 GHz. Its ports, registers and the outcome of each request are
specified in the Maipo-MFC Interface and Register Reference, and its design
in the Maipo-MFC Specification.

In release 1.6 the top is the routed top of release 1.3.3 with a functional
ECO that carries the APB crossing of releases 1.4 and 1.5 (Maipo-MFC
Specification, section 10.5). The ECO keeps the top's outline, ports, pin
shapes and pin order, and the placement and clock tree of every cell that
it does not remove. The partition is unchanged.

2 Placement
===========

The four partitions stand in two rows around a horizontal spine of
44.01 um, with a channel of 11.016 um between the two partitions of a row.
Every partition's pins lie on its south edge. The north row is placed with
its pins turned down and the south row with its pins turned up, and all
four meet the spine with the same pin order. The positions of their
lower left corners in ``mfc_top`` and their orientations follow.

================ ===================== ============ =====================
Instance         Position (um)         Orientation  Place
================ ===================== ============ =====================
``u_partition0`` 18.144, 163.890       R0 (N)       north row, west
``u_partition1`` 18.144, 2.160         MX (FS)      south row, west
``u_partition2`` 231.336, 163.890      MY (FN)      north row, east
``u_partition3`` 231.336, 2.160        R180 (S)     south row, east
================ ===================== ============ =====================

The spine holds the request registers at its west end, the broadcast
registers, install sequencer, registers and APB slave at its centre, and
the merge, result port and the two hit-bit macros at its east end. The
hit-bit macros stand back to back at (376.812, 125.088) in R0 and at
(385.190, 125.088) in MY. Every position is fixed in the floorplan scripts
and found by instance name.

3 Pins and Layers
=================

The pins of ``mfc_top`` are grouped on three edges, as listed in the
following table. Exact positions are those of the LEF.

======================== ====================================== ===== ==========
Edge                     Interfaces                             Pins  Layers
======================== ====================================== ===== ==========
west, within the spine   lookup request                         402   M4, M6
east, within the spine   result, scan                           114   M4, M6
north, within 64 um of   install, install completion, APB,      509   M7
the centre               clocks and resets
======================== ====================================== ===== ==========

``clk`` sits at the middle of the north edge. The south edge has no pins.
The partition's 513 pins lie on M5 along its south edge, facing the spine,
and its supply pins are M6 straps across its width. Each of them meets a
buffer within 10 um, and no input loads more than 10 fF (Maipo-MFC
Specification, section 7.4).

The routing layers of the two levels follow.

========= =============== ========== ===========================================
Level     Signals         Clocks     Power
========= =============== ========== ===========================================
partition M2 to M6        M4 to M6   rails on M1 and M2, straps on M5 and M6,
                                     pins on M6
top       M2 to M7        M4 to M7   M7 stripes down to the partitions' M6
                                     pins, M8 and M9 over the whole outline
========= =============== ========== ===========================================

M1 carries only the cells' own pins and rails at both levels, within the
specification's layers of M1 to M6 for the partition and up to M7 for the
top.

The top's LEF blocks every layer over its whole outline, and chip signals
cannot be routed across the block.

Every input port of ``mfc_top`` meets a buffer within 10 um of its pin, and
every output leaves a buffer within 10 um of its pin (4.79 um at most in
release 1.3.3, and the README gives release 1.6's figure), so a pin
carries one short wire and one cell input. Hold delay cells stand behind
those buffers. The install and APB buffers stand
in a strip of three rows along the north edge, above the north partitions
(Maipo-MFC Specification, section 7.6). The two low address bits
``apb_paddr[1:0]`` drive nothing. A chip driver must meet the pin
capacitance that the Liberty view gives, at most 10 fF at SS on every
input (``make handoff-check-eco``).

4 Clocks
========

The block has two clocks with no phase relation. ``clk`` runs at 1.0 GHz
and ``apb_clk`` at 200 MHz, and both run at 10 ns in the ``shift`` mode.
The block synchronizes every signal that crosses between them, and the
chip needs no synchronizer of its own at these ports.

Each Liberty view gives the insertion delay of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path``. A chip tree reaches
the block's clock pin earlier by that delay, as the top's own tree does at
each partition's ``clk`` pin, where the tree builder takes the partition's
``max_clock_tree_path`` as the pin's insertion delay. The partition's tree
clocks its SRAMs ahead of its registers, within 5 to 60 ps at FF and 30 to
120 ps at SS (Maipo-MFC Specification, section 7.7), so
``min_clock_tree_path`` is that of an SRAM and ``max_clock_tree_path`` that
of its latest register (in release 1.2 a spare flop about 4 ps after the
latest functional register at SS; not traced again since). The figures at
zero input slew are given in the following table, read from the
hand-off set of release 1.6 (``make handoff-eco`` on the build of runs 146
and 172). The partition's equal release 1.3.2's. The top's
``min_clock_tree_path`` at ``clk`` is that of ``write_restore``, a
register of the ECO on the leaf that clocks a partition's ``clk`` pin,
which runs about 350 ps ahead of the top's other registers.

========================= ======= ============= ==============
Clock pin                 Release SS            FF
========================= ======= ============= ==============
``mfc_partition`` ``clk`` 1.6     193 to 335 ps 109 to 180 ps
``mfc_top`` ``clk``       1.6     188 to 557 ps 113 to 309 ps
``mfc_top`` ``apb_clk``   1.6     99 to 124 ps  65 to 78 ps
========================= ======= ============= ==============

Release 1.5 gave 389 to 589 ps and 222 to 335 ps at the top's ``clk``
and 109 to 121 ps and 71 to 83 ps at its ``apb_clk``. Release 1.4 gave 411 to 601 ps and 243 to 340 ps at the top's ``clk``
and 112 to 122 ps and 73 to 79 ps at its ``apb_clk``. Release 1.3.2 gave
379 to 554 ps and 220 to 309 ps at the top's ``clk``
and 96 to 104 ps and 62 to 68 ps at its ``apb_clk``. Release 1.2 gave
165 to 298 ps and 99 to 169 ps at the partition's pin, 359 to 510 ps and
216 to 298 ps at the top's ``clk`` and 94 to 103 ps and 62 to 69 ps at its
``apb_clk`` (runs 79 and 80), and release 1.1 173 to 323 ps, 100 to
181 ps, 375 to 545 ps, 220 to 308 ps, 75 to 83 ps and 48 to 53 ps. The
top's clock roots stand beside their pins, 120 um from the spine, which
adds their wire to ``apb_clk``.

The port budgets of the Maipo-MFC Specification, section 8.1, count from
the mean clock arrival at the port registers of each level.

5 Resets
========

``rst_n`` and ``apb_rst_n`` are asynchronous inputs, active low. Each is
sampled by two plain flops in its own domain and then applied
synchronously. ``apb_rst_n`` takes effect two to three ``apb_clk`` cycles
after the pin changes. The core reset also passes the top's reset register
and takes effect three to four ``clk`` cycles after ``rst_n`` changes. Each
reset can be applied alone, held low for at least two cycles of its own
clock. At power-up both resets must be asserted
together for at least four cycles of each clock, with both clocks
running.

A core reset alone drops every lookup and install in flight without an
answer, restarts the credit count and clears the table in the
initialization sweep. After ``rst_n`` rises, the first install and the
first lookup are governed by ``ins_ready`` and ``lkp_ready`` alone, and each
can transfer at the first edge at which its ready is sampled high. An APB
reset alone returns the APB slave to idle and leaves the core, its
registers and the traffic as they are, except that a low-half hit-bit read
whose answer the master did not take returns its snapshot and takes one
lookup slot. After ``apb_rst_n`` rises, ``apb_psel`` may first be sampled
high at the fourth rising edge of ``apb_clk``. The outcomes at every port
are given in the Interface and Register Reference, section 5.

The result link resets as a pair. The action stage's receive buffer must be
reset by the same ``rst_n`` assertion as the block, because the block
restarts its credit count and ignores ``res_credit`` as the Interface and
Register Reference, section 2.3, gives.

Inside the block, the top drives each partition's ``rst_n`` port from one
register of its synchronized core reset, through an inverter that serves
the four partitions alone. The top logic and the four
partitions therefore leave reset at the same edge.

6 Result Link
=============

The result port is credit controlled and has no backpressure. The block
starts with 32 credits after a core reset, reserves one when it accepts a
lookup and sends each result without waiting. The action stage must hold a
receive buffer of 32 results and return one credit on ``res_credit`` for
each result that it has taken. Full rate is kept while each credit returns
within 16 cycles of its result, and the design assumes 4.

7 APB Port
==========

The APB3 slave has a 12-bit byte address and 32-bit data, and uses
``apb_pready``. Each access is carried into the core domain and back and
takes several ``apb_clk`` cycles. ``apb_clk`` must not run faster than
``clk``, because the slave ends an access on a core reset two of its edges
after it sees the reset, and the core's answer can follow the reset by one
core cycle (Maipo-MFC Specification, section 2.3). A master may leave an
access at any edge after ``apb_rst_n`` falls, and an answer that it took
is delivered. An access that ends with
``apb_pslverr`` returns zero and writes nothing. The cases that end with an
error are listed below with the section of the Interface and Register
Reference that specifies them.

=========================================================== =========
Case                                                        Section
=========================================================== =========
reserved address, write to a read-only register             6
mask or rank write to an enabled subtable                   4
``ENABLE`` write that sets the bit of a subtable being      4
flushed
access while the core domain is in reset or sweeping        4, 5
high-half hit-bit read of another word than the last        6
low-half read
=========================================================== =========

8 Scan
======

The block has full scan in 40 chains of at most 1,200 flops each.

=================== =====================================================
Port                Use
=================== =====================================================
``scan_en``         shift enable, 0 in functional operation
``scan_in[39:0]``   chain inputs
``scan_out[39:0]``  chain outputs
=================== =====================================================

Chains 0 to 31 run through the partitions (chain ``8p + c`` is chain ``c``
of ``u_partition`` p), chains 32 to 38 through the top's core-domain flops,
and chain 39 through its APB-domain flops, which shift on ``apb_clk``.
Shift runs at 100 MHz on both clocks. Clock gates take their test enable
from ``scan_en``. The scan ports are on the east edge and have 4.0 ns of
input and output delay in ``shift``.

9 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid is fed
from the chip's bumps above it, which its drop analysis models as pads on
its M9 straps. The lattice of those pads, their size and the strap widths
and pitches are given in the Maipo-MFC Specification, section 9. The chip's
bump plan over the block must feed it at least as densely, or the block's
drop figures do not hold.

The static drop inside the block is limited to 3% per rail. The drops of
the two levels add, and the limit is shared between them as 2.5% for the
top and 0.5% for the partition, which is fed along its M6 pins over its
whole area. Any drop above the M9 pads comes on top of the 3%. The drop
analysis takes the macro powers of the Specification, section 6.1, and the
cells' power from the testbench's workload run.

The drops in the sign-off runs of release 1.5 (partition on run 146, top
on run 160) are listed in the following table, and releases 1.1 to 1.4
gave the same figures within 0.01%. The README gives release 1.6's
figures. The partition is unchanged, and its sign-off on the release 1.6
build reads 0.36% again. Both levels' figures rest on the typical-only SRAM
views for the macros' currents.

====== ========= ========= =========== ================
Rail   Partition Top       Sum         Limit per rail
====== ========= ========= =========== ================
VDD    0.36%     1.83%     2.19%       3%
VSS    0.36%     1.94%     2.30%       3%
====== ========= ========= =========== ================

The top's drop analysis loads each partition's current at the middle of
each of its M6 pins, so the top's worst points lie on the partitions' centre
lines, and the partition's own worst points are at its L3 filter SRAMs.

10 Partition Views and Boundary Budgets
=======================================

A chip that places ``mfc_top`` as one block needs only the top's views.
The partition's views serve a rebuild of the top and a flat timing run of
both levels. The LEF gives the partition's outline, its pins and its
blockages on M1 to M6, over which the top routes on M7 alone. The Liberty
view gives the partition's port arcs and clock insertion delay, without
derates or clock uncertainty, which the top applies.

Every partition input enters a register and every output leaves one. The
partition's constraints put 600 ps of input and output delay on its data
ports in ``func``, counted from the mean clock arrival at its port
registers. The top therefore has 600 ps for each path between one of its
registers and a partition pin, and the partition keeps
1,000 - 600 - 30 = 370 ps between a pin and its register. In ``shift`` the
partition's ports have 6,000 ps. A flat timing run of both levels reads
each level's netlist and SPEF and times every path across the boundary
whole.

11 Figures on Typical SRAM Views
================================

The kit gives each SRAM macro one timing view, at the typical corner, and
both levels use it at every corner with a derate of 10% on the macros in
place of 5%. No port arc of either level passes through a macro, because
every port meets a register. Inside the block, the slack of every path to
or from a macro pin, the hold buffers at macro pins, the clock arrival at
the macros' clock pins and the drop figures rest on those views or on the
specified macro powers. These figures are estimates. The list is given in
the Maipo-MFC Specification, section 6.6.

12 Hand-off Set
===============

12.1 Views
----------

``make handoff-eco`` builds the delivered views of both levels, the
partition's from its routed database and the top's from the ECO's
(``build/eco/top``, whose LEF, Liberty and parasitics are written in
``build/eco/top/views``). It collects them in ``build/handoff/mfc_top`` and
``build/handoff/mfc_partition``, with ``build/handoff/MANIFEST`` listing the
checksum of every file. ``make handoff`` builds the same set with the frozen
top of release 1.3.3 in place of the ECO top, in the same folder. The views
are listed in the following table.

========== ==================================================================
View       Contents
========== ==================================================================
GDS        ``mfc_top`` with the partitions and macros merged, and
           ``mfc_partition``
LEF        abstract of each level
Liberty    timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
           FF (0.77 V, 0 C)
netlist    final Verilog of each level
SPEF       extracted parasitics of each level, one file a corner
SDC        constraints by mode, ``func`` and ``shift``
========== ==================================================================

Each Liberty view is written in a session that holds its corner alone,
from the functional SDC without its ``set_driving_cell`` command and
without derates or clock uncertainty, which the chip applies itself. The SDCs
stand alone. Each is written on the final layout, and each port budget in
it counts from the clock pin of one named register, the one that stays
nearest the mean clock arrival at the port registers at SS, TT and FF.

The GDS of both levels is written without time stamps, so a GDS written
again from the same DEF has the same checksum. The manifest gives the
checksum of each level's built GDS, and ``make handoff-check-eco`` fails
unless the hand-off GDS, the manifest and the GDS in the build folder
agree, with the ECO's GDS standing for the top. ``make handoff-check``
holds the top to the frozen top's GDS instead. The SRAM and register file
cells are empty structures in the GDS of both levels, because the kit has
no layout for them.

The current memory release withdraws ``fakeram_256x128``, and the kit
set-up script removes its views from the build's copy of the ASAP7 platform
and fails if any remain. A chip build that reads the block's views should
run the same script, so that no view of the withdrawn shape is picked up.

12.2 Rebuilding the Base Layers of Release 1.6
----------------------------------------------

The base layers of release 1.6 are the routed DEF and GDS of the partition,
of the frozen top of release 1.3.3 and of the ECO top, built from the 1.6
commit that the README names, with the synthesized netlists from which they
are built. After a later RTL change they can still be rebuilt exactly. The
1.6 commit is checked out on its own and built into an empty build folder
with the tool versions that Build Tools, section 1, lists::

  make BUILD=/path/to/base-1.6 base-netlist-check
  make BUILD=/path/to/base-1.6 final-partition
  make BUILD=/path/to/base-1.6 route-top
  make BUILD=/path/to/base-1.6 eco-top
  make BUILD=/path/to/base-1.6 base-layers-check
  make BUILD=/path/to/base-1.6 handoff-eco
  make BUILD=/path/to/base-1.6 handoff-check-eco

The partition and the top must be built in separate calls, because a call
takes the routed partition's views and GDS only if they exist when it
starts. ``make route-top`` rebuilds the frozen top, and ``make eco-top``
patches the sources, synthesizes the ECO netlist, applies the netlist patch
to the frozen top's clock stage and runs the top flow's route, ECO and fill
stages on it.

``base-netlist-check`` synthesizes the partition and the frozen top afresh
and fails unless each netlist has the checksum that
``designs/base_netlists.sha256`` records for it. The netlists are not
committed, as the project commits no netlist, database or GDS. Synthesis
gave the same netlists at 1, 4 and 8 threads and in every folder tried (run
record 016), and the netlist header holds only the synthesis tool's
version, so the whole file is compared. The ECO netlist is not in that
record. It equals release 1.5's top netlist (sha256 cc1214b1), and the ECO
top is held by its DEF and GDS. ``base-layers-check`` compares the rebuilt
DEF and GDS of the partition, the frozen top and the ECO top, six files,
with the checksums of the release build in ``designs/base_layers.sha256``.
The layout flow and the ECO run at the Makefile's 8 threads, the flow's
stages are exact at a fixed thread count, and the patch draws its random
values from a fixed seed. The frozen top's DEF and GDS equal release
1.3.3's (run 163), and the partition's equal those of releases 1.3.2 to 1.5
(runs 140 and 146).

13 Metal-Only Changes
=====================

The ECO top and the partition of release 1.6 are the base for later
changes made in metal alone. Both levels carry clusters of spare gates and
scan flops with their tie cells, every spare named ``spare_`` and its
cluster number, placed so that no logic cell lies farther than 40 um from a
spare (Maipo-MFC Specification, section 10.4). A change keeps every
placement and every layer below V1, takes its spares off their tie nets
and wires them in, and is signed off with its own configuration that holds
the layers of the ECO top and the partition frozen. The base layers are
rebuilt from the 1.6 commit as section 12.2 gives, and ``make
base-layers-check`` holds a rebuild's routed DEFs and GDS to the checksums
that ``designs/base_layers.sha256`` records from the release build.

The SRAM and register file cells are empty structures in the GDS of both
levels, because the kit has no layout for them, and the chip's GDS merge
must replace them with the memories' own layouts.

14 Crosstalk
============

Sign-off has no crosstalk term. Crosstalk delay and glitch are judged by
the project's own screen (``make crosstalk``, Maipo-MFC Specification,
section 8.4). Releases 1.3 to 1.5 do not pass it (run records 029 to
033). Their tops miss setup and hold with the router's crosstalk terms at
some port path ends, and the nets of both levels whose simulated glitch
exceeds a receiver's DC noise margin are listed by net in run records 028
to 030. The README gives release 1.6's figures. The screen's glitch
estimate is held above circuit simulation of the layouts' worst nets (run
records 025 and 030). The clock nets above the registers are routed at
double spacing. A chip that routes over the block is kept off it by the
LEF's blockages.

15 Sign-off Status
==================

Release 1.6 is not signed off while the crosstalk screen fails. The
sign-off command runs on the partition with ``signoff/mfc_partition.toml``
and on the ECO top with its own configuration, ``signoff/mfc_top_eco.toml``,
which keeps the top's locked limits and holds its ports, pins, pin order
and outline to release 1.3.3's DEF. The README names the release commit
and gives the verdicts, the figures, the project's checks that fail and the
known weaknesses that the checks leave. The hand-off views are built from
the release build's databases by ``make handoff-eco`` and checked by
``make handoff-check-eco``, whose result the README gives.
