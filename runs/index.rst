====
Runs
====

.. ---------------------------------------------------------------------------
.. index.rst  table of build runs and their results
.. ---------------------------------------------------------------------------

Each run that decided something has a record beside this file. Slacks are
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps setup and
8 ps hold uncertainty, and hold from run 7 on is the worse of SS and FF.
Before the clock tree is built, clocks are ideal and wires are estimated
from placement, so those slacks are estimates. Routed slacks come from
extracted parasitics. Overflow counts global route edges over the adjusted
capacity at a layer adjustment of 0.25. Area counts cells and macros, and
cells are counted without fill and taps. Rows of the top leave the
partitions out of area and cells, and give the sign-off command's slacks,
the worst over both modes.

Runs 39 to 41 and 43 to 48 give the flow's slacks on its own routed
extraction, but for run 41, which was timed by the sign-off command. The
hold of the top's runs 43 to 48 covers only the paths that the flow's last
repair round left timed (Maipo-MFC Design Review, section 4.3, B1). Runs 29
and 31 were built from scripts that no commit holds, so their overflow is
not known. Run 34's is read from the global route log of the 1.0 build.
Runs 50 to 60 give the flow's slacks on its own routed extraction. All but
run 52 repeat the DEFs of runs 42 and 49 byte for byte.

Runs 61 to 70 were rebuilt from the clock tree stage of runs 42 and 49 and
timed by the sign-off command's slack check alone, but for run 64, which
was not timed, and their area was not taken.

Runs 71 to 77 give the flow's slacks on its own routed extraction after
the ECO, and run 78 is run 77 taken through the sign-off command. Runs 79
and 80 are release 1.2's ``make signoff`` run. Their
overflow is that of the first global route, which the partition runs did
not keep. Record 025 calibrates the crosstalk screen on the layouts of runs
79 and 80 and adds no run.

Runs 81 to 85 were built on 4 threads from release 1.2's synthesis and
partition floorplan. Runs 82, 84 and 85 give the sign-off command's slack
check, and runs 81 and 83 the flow's slacks on its own routed extraction
after the ECO. Run 81 stopped at the final stage on a fault of its scripts,
since mended, and run 84's layout was not kept for its overflow, area and
cells.

Runs 86 to 88 rebuild the top of runs 79 and 80, runs 86 and 87 from its
global placement stage and run 88 from its floorplan. Run 87 gives the
sign-off command's slacks, and run 88's overflow is that left by its
global route, which stopped on it.

Runs 89 to 103 were built on 4 threads from release 1.2's synthesis. The
tops of runs 90 and 92 stand on the partitions of runs 89 and 91, and the
later tops on that of run 93. Screened runs give the sign-off
command's slack check alone. Runs 92, 95, 96, 98, 101 and 103 stopped in
or after their detailed route or were not screened, and overflow and area
were not taken for any of them.

Runs 104 and 105 are a first candidate ``make signoff`` of release 1.3,
run 106 rebuilds its top from run 105's clock stage on 6 threads, and runs
107 and 108 are release 1.3's ``make signoff`` run. Their overflow and
area were not taken.

Runs 109 to 116 were built on 4 threads from the layouts of release 1.3,
the partitions from run 107's detailed route, the tops of runs 109 to 111
from run 108's ECO stage, run 114 on run 113's partition from its
floorplan, and runs 115 and 116 from run 114's ECO stage. They give the sign-off command's slack check alone, and their
overflow, area and cells were not taken. Run 109 stopped in its ECO route.

Runs 117 and 118 are a candidate ``make signoff`` of release 1.3.1, run
119 rebuilds run 118's fill stage on 4 threads, and runs 120 and 121 are
release 1.3.1's ``make signoff`` run. Their overflow and area were not
taken. Runs 122 and 123 are a ``make signoff`` of commit b83209a on a
clean clone with an empty build folder on 8 threads, whose DEF and GDS
equal those of runs 120 and 121 at both levels. Record 028 simulates on
them the nets that the crosstalk screen leaves over the glitch bound.

Runs 124 to 127 were built on 8 threads in copies of the build of runs
122 and 123: run 124 from run 122's detailed route, run 125 from run
123's shift ECO, run 126 is ``make handoff`` on run 125's build, and run
127 from run 123's detailed route with the hold trim. Runs 124 and 125
give the layouts of runs 122 and 123, whose sign-off figures their rows
repeat; run 125 was not signed off again. Run 127's sign-off failed only
its record. Runs 128 and 129 are a ``make signoff`` of commit 6952a30,
and runs 130 and 131 release 1.3.2's ``make signoff`` of commit da4a58d,
each on a clean clone with an empty build folder on 8 threads. Their
overflow and area were not taken. Record 030 adds no run: it runs the
top's ``signoff run --release`` on the build of runs 130 and 131, and the
listing of the nets over the glitch bound and the calibration of the
crosstalk screen on the build of run 127, whose DEF and GDS equal theirs.

Runs 132 to 136 rebuild the top from run 127's detailed route with the
port window round of the ECO, in copies of the build of run 127, and give
the sign-off command's slack check alone where they were timed (record
031). Their cell counts were not taken. Runs 137 and 138 are release
1.3.3's ``make signoff`` of commit 511bbe4 on a clean clone with an empty
build folder on 8 threads. Run 139 rebuilds run 136's top with fixes of
the round that were not kept.

Runs 140 to 146 were built on 8 threads in one build folder that began
empty on a new machine (record 032). Run 140 is the partition, whose DEF
and GDS equal release 1.3.3's, and run 146 the same partition built again
after its design file changed, with the same checksums. Runs 141 to 145
are tops of the mended APB crossing from synthesis, but run 144, which
rebuilds run 143's ECO stage. Run 141 was not signed off, run 142 was
stopped in its detailed route when the RTL changed, and run 143 met the
sign-off command's slack check, whose figure was not kept, and failed its
slew check. Run 145 is release 1.4's top.

Runs 147 to 160 are tops of release 1.5's crossing on 8 threads (record
033). Run 147 was built from synthesis with release 1.4's scripts, runs
148 to 155 and 158 rebuild its ECO stages, run 156 is built from global
placement, and runs 157 and 159 rebuild run 156's ECO stages. The slacks
of runs 147 to 159 were not read by the sign-off command, and their screen
timing is given in the record. Run 154 was stopped in its ECO. Run 160 is release 1.5's top,
built from an empty top folder beside run 146's partition, with run 157's
DEF. Runs 161 and 162 are ``make signoff`` of commit e03d4af on a clean
clone with an empty build folder, whose DEFs and GDS equal runs 146 and
160.

Runs 163 to 174 are release 1.6 on 8 threads in one build folder (record
034). Run 163 rebuilds the frozen top of release 1.3.3 from synthesis,
with its DEF and GDS. Runs 164 to 167 put a first netlist patch into run
163's routed top and route the changed nets again, and stop with the
violations given in the DRC column. Runs 168 to 172 put the patch into
run 163's clock stage (run 169 into its global route) and run the top
flow's later stages. The slacks of runs 164 to 172 were not read by the
sign-off command, and their screen timing is given in the record. Runs 173
and 174 are the sign-off runs of the partition, unchanged since run 146,
and of run 172's top.

===== =========== ================== ======== ========= ======== ========= ======= =========== ======== ========================
Run   Level       Stage reached      WNS ps   TNS ps    Hold ps  Overflow  DRC     Area um2    Cells    Record
===== =========== ================== ======== ========= ======== ========= ======= =========== ======== ========================
1     partition   synthesis          +3       0         n/a      n/a       n/a     11,935      23,681   001-partition-synthesis
2     partition   detailed placement -290.3   -18,712   n/a      n/a       n/a     12,957      n/a      002-partition-placement
3     partition   detailed placement +55.4    0         n/a      n/a       n/a     12,860      n/a      002-partition-placement
4     partition   detailed placement +60.2    0         +18.3    907       n/a     12,874      n/a      002-partition-placement
5     partition   global placement   -393.6   -40,602   n/a      11,476    n/a     n/a         n/a      003-partition-congestion
6     partition   detailed placement +68.9    0         n/a      651       n/a     12,957      n/a      003-partition-congestion
7     partition   global route       +17.7    0         +12.8    654       stopped n/a         n/a      004-partition-route
8     partition   detailed route     n/a      n/a       n/a      n/a       11      n/a         n/a      004-partition-route
9     partition   GDS                +13.5    0         +10.5    1,159     0       13,521      33,359   004-partition-route
10    partition   GDS                +27.2    0         +10.9    1,866     0       13,635      34,103   004-partition-route
11    top         GDS                +52.3    0         -288.3   13        0       2,562       14,845   005-top-route
12    top         GDS                +50.9    0         -5.8     24        0       2,970       19,855   005-top-route
13    top         GDS                -8.9     -8.9      +5.9     24        0       2,974       19,894   005-top-route
14    top         GDS                +50.9    0         +5.9     24        0       2,973       19,885   005-top-route
15    partition   synthesis          +1       0         n/a      n/a       n/a     12,097      22,880   006-partition-subtable-fences
16    partition   global route       +27.8    0         +11.6    46        n/a     n/a         n/a      006-partition-subtable-fences
17    partition   global route       -30.2    -61.1     +12.2    1,844     n/a     n/a         n/a      006-partition-subtable-fences
18    partition   global placement   -254.8   -3,987.4  n/a      n/a       n/a     n/a         n/a      006-partition-subtable-fences
19    partition   global route       +23.8    0         +11.1    44        n/a     n/a         n/a      007-partition-hold-cells-route
20    partition   GDS                +64.2    0         +4.7     1         0       13,549      30,107   007-partition-hold-cells-route
21    partition   global route       +28.7    0         +12.6    1         n/a     n/a         n/a      007-partition-hold-cells-route
22    partition   GDS                +64.4    0         +14.3    1         0       13,642      31,541   007-partition-hold-cells-route
23    top         GDS                +34.1    0         -20.7    14        0       2,912       19,304   005-top-route
24    top         GDS                +34.1    0         +4.3     14        0       2,912       19,306   005-top-route
25    top         GDS                n/a      n/a       n/a      n/a       n/a     n/a         n/a      008-top-outline-boundary
26    top         GDS                +40.3    0         +11.4    46        0       n/a         n/a      008-top-outline-boundary
27    top         GDS                +60.1    0         +14.1    10        0       2,539       n/a      009-top-grid-flat-timing
28    top         GDS                +57.4    0         +12.0    8         0       2,480       n/a      010-top-partition-clock-handoff
29    partition   GDS                +53.0    0         +13.7    n/a       0       n/a         n/a      011-partition-answer-clock
30    top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      011-partition-answer-clock
31    partition   GDS                +41.2    0         +14.5    n/a       0       13,516      n/a      012-partition-clock-spine-stage
32    top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      012-partition-clock-spine-stage
33    top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      012-partition-clock-spine-stage
34    partition   GDS                +95.2    0         +13.7    14        0       13,509      31,467   012-partition-clock-spine-stage
35    top         GDS                +66.1    0         +7.7     11        0       2,528       20,741   012-partition-clock-spine-stage
36    top         GDS                +74.3    0         +11.8    11        0       2,569       n/a      013-top-bumps-m7-stripes
37    top         GDS                +105.6   0         -0.8     6         0       2,449       n/a      013-top-bumps-m7-stripes
38    top         GDS                +56.5    0         +8.8     7         0       2,550       21,097   013-top-bumps-m7-stripes
39    partition   final database     +39.7    0         +6.2     13        0       13,394      n/a      015-hold-repair-buffers
40    partition   final database     +48.2    0         +10.2    18        0       13,379      n/a      015-hold-repair-buffers
41    partition   final database     +54.8    0         +11.6    40        0       13,316      n/a      015-hold-repair-buffers
42    partition   GDS                +39.5    0         +5.8     39        0       13,221      27,076   015-hold-repair-buffers
43    top         final database     +55.2    0         +15.7    n/a       n/a     n/a         n/a      015-hold-repair-buffers
44    top         ECO                +45.9    0         +15.2    n/a       n/a     n/a         n/a      015-hold-repair-buffers
45    top         GDS                +74.2    0         +15.2    8         0       n/a         n/a      015-hold-repair-buffers
46    top         GDS                +66.5    0         +15.2    8         0       n/a         n/a      015-hold-repair-buffers
47    top         GDS                +52.2    0         +15.2    8         0       n/a         n/a      015-hold-repair-buffers
48    top         GDS                +66.5    0         +8.3     8         0       n/a         n/a      015-hold-repair-buffers
49    top         GDS                +66.4    0         +5.7     2         0       1,863       12,597   015-hold-repair-buffers
50    partition   GDS                +37.2    0         +8.3     39        0       13,221      27,076   016-base-layers
51    top         GDS                +69.7    0         +6.8     2         0       n/a         12,597   016-base-layers
52    partition   GDS                n/a      n/a       n/a      n/a       n/a     n/a         n/a      016-base-layers
53    top         GDS                +69.7    0         +6.8     2         0       n/a         12,597   016-base-layers
54    partition   GDS                +37.2    0         +8.3     39        0       13,221      27,076   016-base-layers
55    top         GDS                +69.7    0         +6.8     2         0       n/a         12,597   016-base-layers
56    partition   GDS                +37.2    0         +8.3     39        0       13,221      27,076   016-base-layers
57    top         GDS                +69.7    0         +6.8     2         0       n/a         12,597   016-base-layers
58    partition   GDS                +37.2    0         +8.3     39        0       13,221      27,076   016-base-layers
59    top         GDS                +69.7    0         +6.8     2         0       n/a         12,597   016-base-layers
60    partition   final database     +37.2    0         +8.3     39        0       13,221      27,076   016-base-layers
61    partition   GDS                +26.9    0         +4.8     119       0       n/a         26,882   017-crosstalk-screen
62    partition   GDS                +42.0    0         +6.4     1,234     0       n/a         27,089   017-crosstalk-screen
63    partition   GDS                +28.2    0         +3.9     6,389     0       n/a         27,331   017-crosstalk-screen
64    partition   GDS                n/a      n/a       n/a      642       0       n/a         29,559   017-crosstalk-screen
65    partition   GDS                +25.5    0         +12.1    686       0       n/a         29,011   017-crosstalk-screen
66    top         GDS                +58.9    0         +5.3     3         0       n/a         12,572   017-crosstalk-screen
67    top         detailed route     n/a      n/a       n/a      2         52      n/a         n/a      017-crosstalk-screen
68    top         GDS                +92.5    0         +11.8    27        0       n/a         15,816   017-crosstalk-screen
69    top         GDS                +85.2    0         +13.3    16        0       n/a         14,815   017-crosstalk-screen
70    top         GDS                +92.3    0         -23.7    39        0       n/a         13,866   017-crosstalk-screen
71    top         GDS                -170.3   n/a       -14.6    29        n/a     n/a         n/a      018-port-cells-clock-leads
72    top         GDS                +93.3    0         +6.4     78        n/a     n/a         n/a      018-port-cells-clock-leads
73    top         GDS                +69.1    0         +8.8     22        0       n/a         12,984   018-port-cells-clock-leads
74    partition   GDS                +11.5    0         +8.1     n/a       n/a     n/a         n/a      018-port-cells-clock-leads
75    partition   GDS                +16.9    0         +8.1     n/a       n/a     n/a         n/a      018-port-cells-clock-leads
76    partition   GDS                +63.2    0         +8.1     n/a       n/a     n/a         n/a      018-port-cells-clock-leads
77    partition   GDS                +38.6    0         +8.1     n/a       n/a     n/a         27,109   018-port-cells-clock-leads
78    partition   sign-off           +41.8    0         +5.9     n/a       0       n/a         27,109   018-port-cells-clock-leads
79    partition   GDS                +66.0    0         +6.7     127       0       13,311      27,577   019-release-1-2
80    top         GDS                +59.6    0         +6.6     17        0       1,897       12,720   019-release-1-2
81    partition   ECO                +3.1     0         +8.1     802       n/a     n/a         n/a      021-partition-port-cells
82    partition   GDS                +46.9    0         +5.6     819       0       13,334      28,117   021-partition-port-cells
83    top         GDS                +50.7    0         +6.5     9         0       1,937       13,163   021-partition-port-cells
84    top         GDS                +47.5    0         +3.8     n/a       n/a     n/a         n/a      021-partition-port-cells
85    top         GDS                +41.9    0         +2.2     45        0       1,949       13,257   021-partition-port-cells
86    top         ECO route          n/a      n/a       n/a      n/a       904     n/a         n/a      022-port-registers
87    top         GDS                +18.2    0         +4.9     13        0       1,943       13,302   022-port-registers
88    top         global route       n/a      n/a       n/a      4,947     n/a     n/a         n/a      022-port-registers
89    partition   GDS                +73.9    0         +13.1    n/a       0       n/a         29,184   023-crosstalk-fixes
90    top         GDS                +77.9    0         +14.9    n/a       0       n/a         14,915   023-crosstalk-fixes
91    partition   GDS                +77.8    0         +7.0     n/a       0       n/a         28,860   023-crosstalk-fixes
92    top         GDS                n/a      n/a       n/a      n/a       0       n/a         16,186   023-crosstalk-fixes
93    partition   GDS                +71.9    0         +7.0     n/a       0       n/a         28,681   023-crosstalk-fixes
94    top         GDS                +90.6    0         +15.0    n/a       0       n/a         16,277   023-crosstalk-fixes
95    top         ECO route          n/a      n/a       n/a      n/a       n/a     n/a         n/a      023-crosstalk-fixes
96    top         ECO route          n/a      n/a       n/a      n/a       5,091   n/a         n/a      023-crosstalk-fixes
97    top         GDS                +82.4    0         +14.3    n/a       0       n/a         16,139   023-crosstalk-fixes
98    top         detailed route     n/a      n/a       n/a      n/a       14      n/a         n/a      023-crosstalk-fixes
99    top         GDS                +84.7    0         +14.8    n/a       0       n/a         16,709   023-crosstalk-fixes
100   partition   GDS                +71.8    0         +7.7     n/a       0       n/a         28,809   023-crosstalk-fixes
101   top         ECO route          n/a      n/a       n/a      n/a       1,235   n/a         n/a      023-crosstalk-fixes
102   top         GDS                +71.9    0         +11.8    n/a       0       n/a         16,083   023-crosstalk-fixes
103   top         ECO route          n/a      n/a       n/a      n/a       n/a     n/a         n/a      023-crosstalk-fixes
104   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         28,978   024-release-1-3
105   top         GDS                +65.1    0         +15.6    n/a       0       n/a         n/a      024-release-1-3
106   top         GDS                +61.8    0         +14.4    n/a       0       n/a         15,812   024-release-1-3
107   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         28,978   024-release-1-3
108   top         GDS                +61.8    0         +14.4    n/a       0       n/a         15,812   024-release-1-3
109   top         ECO route          n/a      n/a       n/a      n/a       6       n/a         n/a      026-crosstalk-ports-sram-hold
110   top         GDS                +61.7    0         +14.4    n/a       0       n/a         n/a      026-crosstalk-ports-sram-hold
111   top         GDS                +61.8    0         +14.4    n/a       0       n/a         n/a      026-crosstalk-ports-sram-hold
112   partition   GDS                +37.0    0         +10.6    n/a       0       n/a         n/a      026-crosstalk-ports-sram-hold
113   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         n/a      026-crosstalk-ports-sram-hold
114   top         GDS                +52.9    0         +15.1    n/a       0       n/a         n/a      026-crosstalk-ports-sram-hold
115   top         GDS                +17.9    0         +13.6    n/a       0       n/a         n/a      026-crosstalk-ports-sram-hold
116   top         GDS                +45.8    0         +15.1    n/a       0       n/a         n/a      026-crosstalk-ports-sram-hold
117   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   027-release-1-3-1
118   top         GDS                +52.9    0         +15.1    n/a       0       n/a         15,106   027-release-1-3-1
119   top         GDS                +52.9    0         +15.1    n/a       0       n/a         15,106   027-release-1-3-1
120   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   027-release-1-3-1
121   top         GDS                +52.9    0         +15.1    n/a       0       n/a         15,106   027-release-1-3-1
122   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   028-crosstalk-leftovers
123   top         GDS                +52.9    0         +15.1    n/a       0       n/a         15,106   028-crosstalk-leftovers
124   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   029-hold-trim-release-1-3-2
125   top         GDS                +52.9    0         +15.1    n/a       0       n/a         15,106   029-hold-trim-release-1-3-2
126   top         hand-off views     n/a      n/a       n/a      n/a       n/a     n/a         n/a      029-hold-trim-release-1-3-2
127   top         GDS                +56.5    0         +15.1    n/a       0       n/a         14,819   029-hold-trim-release-1-3-2
128   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   029-hold-trim-release-1-3-2
129   top         GDS                +56.5    0         +15.1    n/a       0       n/a         14,819   029-hold-trim-release-1-3-2
130   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   029-hold-trim-release-1-3-2
131   top         GDS                +56.5    0         +15.1    n/a       0       n/a         14,819   029-hold-trim-release-1-3-2
132   top         ECO route          n/a      n/a       n/a      n/a       230     n/a         n/a      031-port-windows
133   top         GDS                +68.1    0         +15.0    n/a       0       n/a         n/a      031-port-windows
134   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      031-port-windows
135   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      031-port-windows
136   top         GDS                +72.6    0         +15.1    n/a       0       n/a         n/a      031-port-windows
137   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   031-port-windows
138   top         GDS                +72.6    0         +15.1    n/a       0       n/a         14,819   031-port-windows
139   top         GDS                +61.4    0         +15.1    n/a       0       n/a         n/a      031-port-windows
140   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   032-apb-crossing-resets
141   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      032-apb-crossing-resets
142   top         detailed route     n/a      n/a       n/a      n/a       stopped n/a         n/a      032-apb-crossing-resets
143   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      032-apb-crossing-resets
144   top         GDS                +64.2    0         +14.9    n/a       0       n/a         n/a      032-apb-crossing-resets
145   top         GDS                +67.2    0         +13.4    n/a       0       n/a         15,539   032-apb-crossing-resets
146   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   032-apb-crossing-resets
147   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,972   033-taken-answers-top-extraction
148   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,961   033-taken-answers-top-extraction
149   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,961   033-taken-answers-top-extraction
150   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,961   033-taken-answers-top-extraction
151   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      033-taken-answers-top-extraction
152   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      033-taken-answers-top-extraction
153   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,961   033-taken-answers-top-extraction
154   top         ECO                n/a      n/a       n/a      n/a       stopped n/a         n/a      033-taken-answers-top-extraction
155   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,931   033-taken-answers-top-extraction
156   top         GDS                n/a      n/a       n/a      n/a       0       n/a         16,185   033-taken-answers-top-extraction
157   top         GDS                n/a      n/a       n/a      n/a       0       n/a         16,215   033-taken-answers-top-extraction
158   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,957   033-taken-answers-top-extraction
159   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      033-taken-answers-top-extraction
160   top         GDS                +37.9    0         +13.4    n/a       0       n/a         16,215   033-taken-answers-top-extraction
161   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   033-taken-answers-top-extraction
162   top         GDS                +37.9    0         +13.4    n/a       0       n/a         16,215   033-taken-answers-top-extraction
163   top         GDS                n/a      n/a       n/a      n/a       0       n/a         14,819   034-crossing-eco-on-frozen-top
164   top         ECO                n/a      n/a       n/a      n/a       30,932  n/a         n/a      034-crossing-eco-on-frozen-top
165   top         ECO                n/a      n/a       n/a      n/a       11,062  n/a         n/a      034-crossing-eco-on-frozen-top
166   top         ECO                n/a      n/a       n/a      n/a       stopped n/a         n/a      034-crossing-eco-on-frozen-top
167   top         ECO                n/a      n/a       n/a      n/a       7,770   n/a         n/a      034-crossing-eco-on-frozen-top
168   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,675   034-crossing-eco-on-frozen-top
169   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      034-crossing-eco-on-frozen-top
170   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,888   034-crossing-eco-on-frozen-top
171   top         GDS                n/a      n/a       n/a      n/a       0       n/a         n/a      034-crossing-eco-on-frozen-top
172   top         GDS                n/a      n/a       n/a      n/a       0       n/a         15,843   034-crossing-eco-on-frozen-top
173   partition   GDS                +64.1    0         +9.2     n/a       0       n/a         29,070   034-crossing-eco-on-frozen-top
174   top         GDS                +77.7    0         +15.1    n/a       0       n/a         15,843   034-crossing-eco-on-frozen-top
===== =========== ================== ======== ========= ======== ========= ======= =========== ======== ========================
