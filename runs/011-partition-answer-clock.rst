=======================================
011 Partition Answer Clock, Own Checks
=======================================

.. ---------------------------------------------------------------------------
.. 011-partition-answer-clock.rst  a rejected clock change, two check fixes
.. ---------------------------------------------------------------------------

1 Answer Registers Clocked Later
================================

Run 28 left the top's share of the partition's answer paths at 0.747 ns
against 0.600 ns (run record 010). Run 29 tried the partition's side: three
BUFx4 on the clock nets of the 20 registers that drive the ``rsp_*`` ports
(6 clock nets), added after the partition's tree and before its repair. At
FF they delayed ``u_merge.rsp_hit`` by 51 ps::

  129.3 ^ clkbuf_leaf_38_clk/Y (BUFx8_ASAP7_75t_R)
  148.3 ^ clkbuf_answer_03134/Y (BUFx4_ASAP7_75t_R)
  163.8 ^ clkbuf_answer_03135/Y (BUFx4_ASAP7_75t_R)
  180.2 ^ clkbuf_answer_03136/Y (BUFx4_ASAP7_75t_R)
  180.3 ^ u_merge.rsp_hit$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The top rebuilt on it (run 30) met both boundary budgets in the project's
check: output share 0.597 ns at ``u_partition0/rsp_status[1]``, input share
0.573 ns, both against 0.600 ns. The partition's setup slack fell from
+63.1 ps to +46.1 ps in the flow's report and hold stayed at +14.2 ps. But
the partition's sign-off failed its port skew, the specification's window
of 50 ps around the mean clock arrival at the port registers::

  FAIL  clocks       7 of 10 items passed, 272 s
          fail port_skew/func/SS/clk: 0.10771 ns (at most 0.05),
          u_merge.rsp_index[1]$_DFF_P_/CLK at 0.3755, mean 0.2678;
          20 of 507 port registers over

So the answer registers had been within the window (about 27 ps above the
port registers' mean of 268 ps at SS), and the change is rejected: the
flow's scripts are back as in run 28, and runs 29 and 30 are not kept. The
measurement shows where the boundary loses its time. The partition's port
registers sit at a mean of 268 ps, while the top's tree aligns the
partition's clock pin by the view's largest insertion delay (375 to 390 ps),
which belongs to registers behind the partition's clock gates. The top's
merge registers are therefore clocked about 110 ps after the partition's
port registers, less the 71 ps that run 28 adds at each partition clock
pin. Aligning the pin by the port registers' mean instead would close that
gap, but in run 28 the input side's share already grew by 69 ps for 71 ps
of delay, to 0.565 ns of 0.600 ns. Both budgets at once need the
top's input and answer paths shortened as well; this stays open.

2 Two Faults of the Project's Target Check
==========================================

Reading every line of the target check's logs on run 28 showed two items
that failed for faults of the check, not of the layout; the overall verdict
had failed on the output share already, so they had gone unread.

- The floorplan check measured the routed partition at 96.0% placed
  against its 66% ceiling, because it counted the fill cells. It now leaves
  out cells of class CORE SPACER: 59.0%.
- The top's check of signal wires on M1 stopped on a method that the layout
  tool's database does not have (``getShapes`` of a wire), so the item gave
  no result. It now walks each wire with the database's wire decoder and
  counts a net when two points follow each other on a layer below M2,
  since every path leaves a cell's M1 pin by a via. Run 28: 0 of 21,564
  routed nets. In a scratch copy with the lowest layer set to M3 it failed
  on run 30's top, as it must: 21,260 of 21,774 nets.
