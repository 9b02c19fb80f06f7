Clock tree from signoff-full5 to release 1.1
=============================================

The clk_line insertion delay at the slow corner rose from 1.628 ns in signoff-full5 (commit 9bb0c44) to 2.015 ns in release-1.0 (commit 0522588), and to 2.359 ns on the base of release 1.1, all within the 3.0 ns of the specification.
The figures come from scripts/clock_targets.tcl on each routed layout, and the tree's shape from ``scripts/clock_tree_stats.py``, which counts buffer levels from the clock port, a clock gate counting as one level.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - layout
     - buffer levels
     - buffers (buf_4 / 8 / 16)
     - clock gates, gated registers
     - insertion, slow / fast
   * - signoff-full5, 9bb0c44
     - 8
     - 1,747 (1,420 / 250 / 77)
     - 42, 2,112
     - 1.628 / 0.744 ns
   * - 9bb0c44, flow on the platform's Liberty
     - 8
     - 1,744
     - 42, 2,112
     - not routed
   * - 9bb0c44, synthesis and flow on the platform's Liberty
     - 9
     - 1,720
     - 42, 2,112
     - not routed
   * - release-1.0, 0522588
     - 10
     - 1,741 (1,448 / 206 / 87)
     - 42, 2,112
     - 2.015 / 0.970 ns
   * - release 1.1 base (all power changes)
     - 10
     - 2,075 (1,665 / 248 / 162)
     - 139, 5,473
     - 2.359 / 1.222 ns

Between signoff-full5 and release 1.0 the flow and synthesis changed to the platform's Liberty, which sign-off reads, and the deskew fix P-4 changed the RTL.
The Liberty files time the cells alike: the same routed layout of release 1.0 reads 2.015 ns with the platform's and 2.030 ns with the kit's.
9bb0c44 rebuilt with the platform's Liberty in the flow alone keeps its 8 levels, and with synthesis on it as well the tree has 9.
So the extra levels came from a different synthesized netlist and placement, for which the tree builder chose more levels above the leaves, where release 1.0 has 38 and 40 buffers on levels 6 and 7 against 23 and 193 in signoff-full5.
Why the tree builder chose those levels was not traced further.

In release 1.1 the deepest sinks sit behind clock gates (the syndrome holding registers of ring B), since each gate adds its own delay and a subtree below it, and the tree builder balances gated against free-running branches only coarsely.
The PHY port registers, which are not gated, keep their spread (0.248 ns slow, 0.133 ns fast, against 0.244 and 0.132 in release 1.0).
Of the 2,075 buffers, 1,472 sit below clock gates, and the 603 on free-running nets carry most of the tree's 8.87 mW on the workload.
Every SRAM clock pin stays on a free-running net, which clock_tree_stats.py checks.
