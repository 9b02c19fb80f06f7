Clock targets on the flow's extraction
======================================

The requirements hold the PHY port registers within 0.6 ns of each other and the clk_line insertion delay to at most 3.0 ns.
``scripts/clock_targets.tcl`` measured both on an extraction of its own, made with the platform's rules alone and read once for both corners.
That extraction takes every via as a short and scales no capacitance, so it put the clock earlier than sign-off reads it: sign-off's slow-corner path reports showed single registers clocked later than the script's deepest arrival (2.3626 ns against 2.264 ns on the layout of release 1.2).

The script now reads the extraction that the flow's timing after routing uses, the finish stage's ``chiloe_fmx_slow.spef`` and ``chiloe_fmx_fast.spef``, with sign-off's resistance per cut and each corner's capacitance scaling, and reads it ahead of the constraints as the flow does.
Its reading is unchanged otherwise: the spread runs from the earliest early to the latest late arrival at the 128 ring port registers, with the 5% derates, and the insertion delay is the latest late arrival at any register.

Before and after, on one layout
-------------------------------

The base of 27bbc8d, both readings of the same finish database (run rel14-stopped, a clean-checkout ``make signoff`` of 27bbc8d that was stopped during its sign-off runs once the port faults were found, so it has no verdict):

.. list-table::
   :header-rows: 1

   * - extraction
     - corner
     - port registers
     - spread
     - insertion
   * - the script's own
     - slow
     - 1.644 to 2.089 ns
     - 0.445 ns
     - 2.173 ns
   * - the script's own
     - fast
     - 0.747 to 1.046 ns
     - 0.300 ns
     - 1.071 ns
   * - the flow's, per corner
     - slow
     - 1.820 to 2.450 ns
     - **0.630 ns, over 0.6**
     - 2.529 ns
   * - the flow's, per corner
     - fast
     - 0.800 to 1.187 ns
     - 0.386 ns
     - 1.228 ns

::

  MISS: func slow: port registers spread over 0.630 ns, more than 0.6
  func   slow        1.820      2.450      0.630      2.529      0.446  u_rx_b.g_slice[0].u_solver.u_key_solver.window[36]$_DFFE_PP_/CLK
  CLOCK TARGETS: 1 misses in func, on the flow's corner extractions

Cause
-----

The port registers fell into two groups, ring A's at 1.82 to 2.07 ns and ring B's receive registers with half of its transmit registers at 2.18 to 2.45 ns.
The late group hangs below clkbuf_leaf_27_clk_line, whose input lies at the far end of clknet_leaf_2_clk_line, a branch of 4,172 um of wire that spans 1,450 um north to south on ring B's side.
The tree builder balanced the tree on its own estimate, 1.645 to 1.784 ns with 139 ps of skew, which takes vias as shorts.
On sign-off's extraction that one hop, from the input of leaf_2 to the output of leaf_27, reads 0.678 ns against 0.490 ns on the script's old extraction, while ring A's hops of the same depth stay near 0.25 ns.

Fix
---

The clock tree hook bounds every branch of the tree to 1,000 um (``-distance_between_buffers 1000``), so long wires are broken by buffers and the tree's delay stays near its estimate.
Trials on the placement of 27bbc8d, routed and extracted as the flow does:

.. list-table::
   :header-rows: 1

   * - branch bound
     - tree builder's estimate
     - spread, slow
     - insertion, slow
     - setup after global route
   * - none (27bbc8d)
     - 1.645 to 1.784 ns
     - 0.630 ns (finish)
     - 2.529 ns (finish)
     - +0.406 ns
   * - 500 um
     - 2.159 to 2.296 ns
     - 0.421 ns (routed)
     - 2.983 ns (routed)
     - +0.238 ns
   * - 1,000 um
     - 1.571 to 1.702 ns
     - 0.380 ns (routed)
     - 2.490 ns (routed)
     - +0.732 ns

500 um added a level to every branch and brought the insertion delay within 0.02 ns of its limit, so 1,000 um was taken.

On the repaired base
--------------------

The base of the repaired RTL with the bound, finish stage, the script as ``make clock-targets`` runs it in both modes (run repairs-1):

::

  func   slow        1.899      2.192      0.293      2.453      0.413  u_rx_a.u_syndrome.accumulator[138]$_DFF_P_/CLK
  func   fast        0.826      0.961      0.135      1.101      0.175  u_rx_a.u_syndrome.accumulator[138]$_DFF_P_/CLK
  CLOCK TARGETS: met in func, on the flow's corner extractions

Each revision's own clock-target check runs in ``make signoff`` on its final layout.
