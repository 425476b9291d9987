====
Runs
====

.. ---------------------------------------------------------------------------
.. index.rst  table of build runs and their results
.. ---------------------------------------------------------------------------

Each run that decided something has a record beside this file. Slacks are
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps setup and
8 ps hold uncertainty. Before the clock tree is built, clocks are ideal and
wires are estimated from placement, so those slacks are estimates. Area
counts cells and macros.

===== =========== ================== ======== ========= ======== ========= ===== =========== ========================
Run   Level       Stage reached      WNS ps   TNS ps    Hold ps  Overflow  DRC   Area um2    Record
===== =========== ================== ======== ========= ======== ========= ===== =========== ========================
1     partition   synthesis          +3       0         n/a      n/a       n/a   11,935      001-partition-synthesis
2     partition   detailed placement -290.3   -18,712   n/a      n/a       n/a   12,957      002-partition-placement
3     partition   detailed placement +55.4    0         n/a      n/a       n/a   12,860      002-partition-placement
4     partition   detailed placement +60.2    0         +18.3    955       n/a   12,874      002-partition-placement
===== =========== ================== ======== ========= ======== ========= ===== =========== ========================
