=================================
014 Buffer Census of Release 1.0
=================================

.. ---------------------------------------------------------------------------
.. 014-buffer-census.rst  hold and repair buffers of the release layouts
.. ---------------------------------------------------------------------------

The release 1.0 layouts (run 34, partition; run 38, top; commit cd4b476)
hold 146,965 placed cells against the planned 111,000. The difference is
buffering: 4,919 hold buffers and 1,616 repair buffers in each partition,
and 4,735 hold buffers and 8,532 repair buffers at the top.
``make buffer-census`` counts them on a copy of that build, named by its
variables ``CENSUS_KIT``, ``CENSUS_PARTITION_DIR``, ``CENSUS_TOP_DIR`` and
``CENSUS_SIGNOFF_DIR``, with the sign-off parasitics of each level. It took
16 s on 4 threads.

The figures of the partition are those of one copy. Nothing was changed in
the flow, so the census gives no run of its own in the index.

1 Method
========

Hold buffers are the instances named ``hold*``, and repair buffers those
named ``rebuffer*``, ``load_slew*``, ``max_length*`` and ``wire*``. A chain
is a run of hold buffers in series with nothing but buffers between them.
Each corner is timed in a session of its own, on the sign-off SPEF of that
corner, with the functional constraints and ``scan_en`` free, because the
flow repairs hold with the case analysis lifted. Note that the flow loads
SS and FF together in one session, while the census times them apart.

Each hold buffer is classed by the worst hold path through its output,
from the path's launch pin to its endpoint. A register-to-register path
takes the unit of the capturing register (the first level of its name). The
slack without a chain is the slack of the chain's worst path less the
chain's own delay on it (arrival at the output of its last buffer less
arrival at its input). The chain's load on its driver is kept, so this is an
estimate. The binding corner is the one with the lower slack without the
chain. Each chain is then timed again with the clock-path derates set to
1.0 and the data derates kept, and the gain in slack is the derate on the
clock branches that launch and capture do not share.

The stage of each buffer is the first stage database that holds its name.
Repair buffers are walked through buffers to their root driver and their
final loads, and the net is classed by the units and pins found there.
Clock arrivals are midway between early and late, as the port budgets
count them.

2 Hold Buffers by Path
======================

The paths that the hold buffers pad are listed in the following table,
classed at SS. One buffer of each level lies on a path of another class at
FF.

=================================== ================ ================
Path                                Partition        Top
                                    buffers (chains) buffers (chains)
=================================== ================ ================
SRAM or register file input         2,177 (1,251)    24 (10)
scan hop                            1,924 (1,652)    634 (394)
port input                          727 (451)        3,475 (820)
register to register, g_subtable    91 (75)          n/a
register to register, u_broadcast   n/a              247 (188)
register to register, u_regs        n/a              18 (8)
register to register, u_install_seq n/a              2 (1)
partition output to top register    n/a              335 (69)
top register to partition input     n/a              0
port output, SRAM output            0                0
all                                 4,919 (3,429)    4,735 (1,490)
=================================== ================ ================

Of the partition's SRAM chains, 1,119 end on the write data (``wd_in``),
107 on the address, 15 on the chip enable and 11 on the write enable. Its
port chains run from ``cmd_key`` into the key register (384 chains) and
from the other command and configuration pins. At the top, 3,287 of the
3,475 port buffers lie behind ``lkp_key`` and ``ins_key``, and the 69
partition chains end in the merge (67) and the registers (2).

3 Stage of Insertion
====================

The first stage database that holds each buffer is given in the following
table. Stages before the clock tree hold no hold buffer.

========================== ====== ========= ========== ======== ====
Stage                      hold   load_slew max_length rebuffer wire
========================== ====== ========= ========== ======== ====
partition 3_1_global       0      0         0          1,482    0
partition 3_3_detailed     0      10        0          96       0
partition 4_1_cts          2,068  0         0          28       0
partition 5_1_global_route 1,481  0         0          0        0
partition 5_3_eco          1,370  0         0          0        0
top 7_global               0      761       47         2,442    0
top 9_detail               0      63        2          124      0
top 10_clock               1,928  1         0          21       0
top 11_route_global        1,563  5,067     0          0        4
top 13_eco                 1,243  0         0          0        0
top 14_eco_shift           1      0         0          0        0
========================== ====== ========= ========== ======== ====

4 Slack without the Chain
=========================

The slack of each chain's path without the chain, at its binding corner,
is counted in the following table (ps).

=========== ================ ================
Slack       Partition        Top
            chains (buffers) chains (buffers)
=========== ================ ================
< -40       5 (18)           118 (568)
-40 to -20  379 (940)        323 (1,636)
-20 to -10  441 (758)        50 (208)
-10 to 0    613 (936)        179 (620)
0 to 10     768 (963)        338 (849)
>= 10       1,223 (1,304)    482 (854)
=========== ================ ================

FF binds 3,285 of the partition's 3,429 chains and 991 of the top's 1,490.
SS binds the other 144 and 499, all of them on paths from input ports
but for 6 scan hops of the partition. The
classes at the binding corner follow (ps).

======================= ====== ======== ======= ======== ======= =======
Class                   Chains FF binds Median  Worst    Median  Chains
                                        without without  chain   below 0
                                                         delay   without
======================= ====== ======== ======= ======== ======= =======
partition SRAM input    1,251  1,251    -8.5    -47.8    47.5    913
partition port input    451    313      -13.3   -57.1    44.9    415
partition scan hop      1,652  1,646    +10.9   -15.3    17.0    105
partition g_subtable    75     75       +14.7   -2.1     13.1    5
top port input          820    321      -29.7   -76.1    120.6   618
top scan hop            394    394      +7.5    -4.7     18.0    49
top u_broadcast         188    188      +36.3   +0.4     17.5    0
top partition output    69     69       +14.4   -0.1     86.2    1
top register file input 10     10       +8.2    -20.6    23.1    2
top u_regs              8      8        +65.5   +50.0    28.2    0
top u_install_seq       1      1        +61.7   +61.7    23.1    0
======================= ====== ======== ======= ======== ======= =======

5 Clock Derates
===============

The gain in slack with the clock-path derates at 1.0 is given in the
following table, for the chains that each corner binds (ps). The last
columns count the chains below 0 without their chain, and those of them that
would reach 0 and 10 ps without the clock derate.

============== ====== ====== ======= ======== ======= ============
Level, corner  Chains Mean   Largest Below 0  Reach 0 Reach 10 ps
               bound  gain   gain    without
============== ====== ====== ======= ======== ======= ============
partition SS   144    27.2   28.8    142      136     54
partition FF   3,285  8.7    14.7    1,296    534     739
top SS         499    53.3   53.6    463      420     422
top FF         991    16.2   29.3    207      127     388
============== ====== ====== ======= ======== ======= ============

6 Repair Buffers of the Top
===========================

The top's repair buffers are classed by net in the following table, with
the stage that inserted them.

========================= ========= ======== =============== ===== =========
Net class                 7_global, 10_clock 11_route_global all   of which
                          9_detail                                 load_slew
========================= ========= ======== =============== ===== =========
key and command broadcast 2,004     2        3,204           5,210 3,871
install and configuration 562       1        597             1,160 687
other                     273       15       585             873   587
scan chains               351       4        324             679   390
reset and scan enable     125       0        181             306   181
answer return             52        0        136             188   132
APB                       72        0        44              116   44
all                       3,439     22       5,071           8,532 5,892
========================= ========= ======== =============== ===== =========

The repair of the design at global route gave these counts in its log::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0037] Found 526 long wires.
  [INFO RSZ-0038] Inserted 5071 buffers in 4911 nets.

Beside them the router counted 5,367 nets that run into or over the
partitions and that it repairs for a sharper edge, although no sign-off
limit asks for it. Two slew faults and 526 long wires cannot account for
5,071 buffers in 4,911 nets, so nearly all of the ``load_slew`` buffers of
that stage (3,204 on the key broadcast) are that edge repair. The
placement stages (7_global and 9_detail) inserted the 2,566 ``rebuffer``
buffers and 824 ``load_slew`` buffers, with 211 slew faults, 932 long wires
and 448 such block nets in the log of 7_global.

7 Clock Trees
=============

The clock arrivals and the buffer levels from the clock port are given in
the following table. Sinks behind a clock gate pass it as well.

===================== ===== ======== ======== ====== ========== ===========
Sinks                 Count SS mean  FF mean  SS     FF spread  Buffer
                            ps       ps       spread ps         levels
                                              ps
===================== ===== ======== ======== ====== ========== ===========
partition registers   5,721 276.0    143.9    48.9   36.5       4 to 5
partition SRAMs       16    286.2    153.5    41.1   28.8       4
top registers (clk)   2,597 533.0    292.5    13.4   14.1       10 to 11
top register files    4     549.0    302.8    3.1    2.9        11
partition clock pins  4     229.6    128.2    4.4    2.4        4
top registers (apb)   88    124.3    67.3     1.6    1.8        2
===================== ===== ======== ======== ====== ========== ===========

8 Causes
========

Most hold buffers of the top (3,475) and 727 of the partition's pad input
port paths. The port budgets count from a reference register's clock
latency, which the launch takes early and the capture late, with no common
path credited. At the top that latency is 533 ps at SS, so the 5% derates
alone take 53 ps from every port path there, and 420 of the 463 chains that
SS binds would meet without the clock derate. The ECO also pads these paths
to 25 ps, so their chains are the longest (median 120.6 ps).

The partition's SRAM inputs carry 44% of its hold buffers, all bound at FF,
on the write data of the buckets above all. The macro's typical-only view
serves both corners and gives a library hold time of 50 ps, as in this
path at SS::

  50.00  376.29   library hold time

Scan hops are padded to the flow's 10 ps margin. Only 105 of the
partition's 1,652 scan chains and 49 of the top's 394 are below 0 without
their chain. In all, 1,223 of the partition's chains (1,304 buffers) and 482
of the top's (854 buffers) keep 10 ps or more without their chain on the
sign-off parasitics, so they were inserted on the estimates of an earlier
stage or are left over after later repairs.

At the top, 5,210 of the 8,532 repair buffers lie on the key and command
broadcast, and 5,071 of the 8,532 were inserted at global route by the edge
repair of nets into or over the partitions.

9 Not Checked
=============

The slack without a chain keeps the chain's load and wire on its driver.
The shift mode classes only the hold buffers that no functional path
constrains, and on the 1.0 layouts there are none. A name removed at one stage and made
again at a later one counts at its first stage. The net classes of the
repair buffers follow the names of their root drivers and loads, and no
repair buffer was timed. TT was not timed, and every SRAM and register file
figure rests on a typical-only view, so those are estimates. The census
fails when a file is missing, a hold buffer or chain cannot be classed, or a
table line cannot be read. It was seen to fail with the FF SPEF of both
levels missing::

  buffer_census: FAIL mfc_partition no file .../mfc_partition/hold.FF.func.tsv
  buffer_census: FAIL mfc_top no file .../mfc_top/hold.FF.func.tsv
  buffer_census: FAIL
