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
returns a hit flag and an entry index to the action stage.
The flow-offload engine installs and removes entries, and software reaches
the registers and hit bits over APB3.

The block is delivered as the hardened top ``mfc_top`` (452.52 x 283.77 um),
which contains four placed copies of the hardened partition
``mfc_partition`` and 66 SRAM macros. It is built on ASAP7 for 1.0 GHz.
Its ports, registers and the outcome of each request are specified in the
Maipo-MFC Interface and Register Reference, and its design in the Maipo-MFC
Specification.

2 Hand-off Views
================

``make handoff`` builds the following views from a clean checkout, for both
levels, and collects them in ``build/handoff/mfc_top`` and
``build/handoff/mfc_partition``. Each Liberty view is written in a session
that holds its corner alone, from the functional SDC without its
``set_driving_cell`` command and without derates or clock uncertainty, so
the chip applies its own. The SDCs take their port budgets from the mean
clock arrival at the block's registers, through the clock arrival
procedures of the sign-off installation that they source.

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

The memory plan is given in the Maipo-MFC Specification, section 6. The
current memory release withdraws ``fakeram_256x128``, and the kit set-up
script removes its views from the build's copy of the ASAP7 platform and
fails if any remain. A chip build that reads the block's views should run
the same script, so that no view of the withdrawn shape is picked up. Each
macro has a typical-only timing view, so macro paths in the SS and FF
views rest on typical timing and are estimates.

3 Clocks and Resets
===================

The block has two clocks with no phase relation. ``clk`` runs at 1.0 GHz
and ``apb_clk`` at 200 MHz. Both run at 10 ns in the ``shift`` mode. The
block synchronizes every signal that crosses between them, so the chip
needs no synchronizer of its own at these ports.

``rst_n`` and ``apb_rst_n`` are asynchronous inputs, active low. Each is
sampled by two plain flops in its own domain and then applied
synchronously, so assertion and release take effect two to three cycles of
that domain's clock after the pin changes. Each reset can be applied alone,
with the effects given in the Interface and Register Reference, section 5.
An APB access whose setup phase starts at the third rising edge of
``apb_clk`` after ``apb_rst_n`` rises completes normally. Lookups and
installs are accepted from the cycle in which ``lkp_ready`` and
``ins_ready`` rise, at the end of the initialization sweep that follows
each core reset.

The result link resets as a pair. The action stage's receive buffer must be
reset by the same ``rst_n`` assertion as the block, because the block
restarts its credit count and ignores ``res_credit`` until the sweep ends.

4 Result Link
=============

The result port is credit controlled and has no backpressure. The block
starts with 32 credits after a core reset, reserves one when it accepts a
lookup and sends each result without waiting. The action stage must hold a
receive buffer of 32 results and return one credit on ``res_credit`` for
each result that it has taken. Full rate is kept while each credit returns
within 18 cycles of its result, and the design assumes 4.

5 APB Port
==========

The APB3 slave has a 12-bit byte address and 32-bit data, and uses
``apb_pready``. Each access is carried into the core domain and back, so it
takes several ``apb_clk`` cycles. An access that ends with
``apb_pslverr`` returns zero and writes nothing. The cases that end with an
error are listed below with the section of the Interface and Register
Reference that specifies them.

=========================================================== =========
Case                                                        Section
=========================================================== =========
reserved address, write to a read-only register, read of a  6
write-only register
mask or rank write to an enabled subtable                   4
``ENABLE`` write that sets the bit of a subtable being      4
flushed
access while the core domain is in reset or sweeping        4, 5
high-half hit-bit read of another word than the last        6
low-half read
=========================================================== =========

6 Scan
======

The block has full scan in 40 chains of at most 1,200 flops each.

=================== =====================================================
Port                Use
=================== =====================================================
``scan_en``         shift enable, 0 in functional operation
``scan_in[39:0]``   chain inputs
``scan_out[39:0]``  chain outputs
=================== =====================================================

Chains 0 to 31 run through the partitions, chains 32 to 38 through the
top's core-domain flops, and chain 39 through its APB-domain flops, which
shift on ``apb_clk``. Shift runs at 100 MHz on both clocks. Clock gates
take their test enable from ``scan_en``. The scan ports are on the east edge
and have 4.0 ns of input and output delay in ``shift``.

7 Pins and Layers
=================

The pins are grouped on three edges as follows. Exact positions and layers
are those of the LEF.

=================================== ======================================
Edge                                Interfaces
=================================== ======================================
west, within the central spine      lookup request
east, within the central spine      result, scan
north, at the centre                install, install completion, APB,
                                    clocks and resets
=================================== ======================================

The top routes signals on M2 to M7 and the partitions on M1 to M6. Power is
on M8 and M9 over the whole outline, so chip signals should not be routed
across the block.

8 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``. Its grid is fed from
the chip's bumps above it, modelled as 16 um pads on the block's M9 straps,
on a square lattice of 50 um for each rail, with the ``VDD`` and ``VSS``
lattices offset by 25 um in both directions: ``VDD`` pads are centred at
(25 + 50 i, 25 + 50 j) um and ``VSS`` pads at (50 + 50 i, 50 + 50 j) um from
the block's lower left corner, 54 and 45 pads in all. Each pad lands on two
of its rail's M9 straps, which are 1.6 um wide, one of each rail every 8 um,
as on M8. The chip's bump plan over the block must feed it at least that
densely, or the block's drop figures do not hold.

The static drop inside the block is limited to 3% per rail, split into 2.5%
for the top and 0.5% for the partition. Any drop above the M9 pads comes on
top of this. The grid is sized for 2.8 W/mm2, and the specification's macro
powers (2.0 mW per ``fakeram_256x64``, 1.5 mW per ``fakeram7_128x64`` and
2.5 mW per ``fakeregfile_128x64``) are used in the drop analysis.

9 Sign-off Status
=================

Neither level is signed off yet. Both levels have been routed to GDS and
run through every check of the sign-off command; the partition is open on
its mutants alone, and the top on IR drop, as computed with each
partition's current loaded at its centre line, and on the partition's
status. The sign-off status and each open item, with its figure, are kept
in the README and in ``tb/pending``. Views handed over before sign-off come
from the best routed database, and the README states that they are not
signed off.
