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
cells are counted without fill and taps.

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
===== =========== ================== ======== ========= ======== ========= ======= =========== ======== ========================
