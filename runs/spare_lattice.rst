Spare clusters at blocked points, and clock-gate and tie-high spares
====================================================================

The base of commit 8729353 left 38 lattice points of the spare plan without a cluster, because their clusters would have overlapped a macro or its halo, and 867 of its 7,926 registers lay more than one lattice pitch from every cluster (SP-6).
Its spare set held no clock gate and no tie-high cell, and one XOR, XNOR and multiplexer in every dense cluster, which no patch had taken (SP-7).

Commit b8f4d2f moves such a point to the nearest origin on two rows clear of the halos, blockages and core edge, and its cluster takes the free sites within reach of that origin.
Commit 417b9f9 adds a clock gate and a tie-high cell to every cluster and takes the XOR, XNOR and multiplexer out of the dense clusters.
Commit 004d392 holds the layout to both rules in the spare check and adds the count of far registers.
The rules and the sizing are in the specification's Spare cells chapter.

Runs
----

Run spares-before is commit 8729353 as it stands, built once in the branch's build folder before any edit and once more from ``git archive`` in a scratch folder for eco1, with the same figures both times.
Run spares-after is commit 417b9f9, built in the branch's build folder, whose layout the later commits of the branch do not change.
Each ran ``make THREADS=4 build/chiloe_fmx/finish/chiloe_fmx.gds``, then ``make THREADS=4 spare-check pin-check``, ``make THREADS=4 handoff`` and eco1's ``eco-source`` and ``revision-layout``.
Run release-1.3-tip is commit 9219c69 built the same way in a scratch folder, for eco1 alone.
The timing figures are the finish stage's, on its own extraction, and no sign-off was run.

.. list-table:: The base
   :header-rows: 1
   :widths: 40 30 30

   * -
     - spares-before (8729353)
     - spares-after (417b9f9)
   * - clusters, general and dense
     - 99 (65, 34)
     - 137 (102, 35), 39 at moved points
   * - spare cells, tie-low cells
     - 2,122, 795
     - 2,985, 1,064
   * - registers more than one pitch from every cluster origin
     - 867 of 7,926 (10.94%)
     - 115 of 7,926 (1.45%)
   * - placed cells, without fill
     - 57,090
     - 59,273
   * - cell area with the macros
     - 2,705,654 um2 (33,828 of spares)
     - 2,729,051 um2 (48,960 of spares)
   * - setup, slow corner
     - +0.477 ns
     - +0.687 ns
   * - setup, fast corner
     - +2.244 ns
     - +2.215 ns
   * - hold, fast corner
     - +0.096 ns
     - +0.091 ns
   * - hold, slow corner
     - +0.303 ns
     - +0.311 ns
   * - router markers after the route and hold stages, antennas
     - 0, 0
     - 0, 0
   * - spare check, placed and final DEF, and pin check
     - PASS by the check of 8729353
     - PASS

The spare check of commit 004d392 fails on the placed DEF of spares-before, as it should, with 38 lines of the form ``FAIL cluster 00_04: general cluster missing at its moved point (64.32, 638.82) um`` under the plan of commit 8729353.

The spares add 1,132 cells, and the layout gained 1,051 other cells, nearly all buffers of the route stage's hold repair.
That repair found 383 endpoints short of its margin and added 1,881 hold buffers in spares-after, against 117 endpoints and 703 buffers in spares-before.
The clock trees of the two runs differ in their leaves, and this was not traced further.

The clock trees hold 139 clock gates on clk_line and 2 on pclk in both runs, with 7,833 and 94 register sinks (scripts/clock_tree_stats.py on the final DEF), so none of the 137 spare clock gates joins a tree.
``make targets`` reports 137 spare flops off the chains with every input tied, and fails on ``scan_en reaches 8067 of 7926 scan flops`` in both runs, since the clock gates of commit 8729353 take scan_en and that check counts their test enables.
In the final database the eco stage's pool holds the 137 spare clock gates and 137 tie-high cells, and a tie-high cell given as a patch cell maps onto a spare one, where the database of spares-before stops with ``eco: no spare cell or equivalent for eco_tie1 (sg13g2_tiehi)`` (both by hand, with the eco library's own procedures).

eco1
----

.. list-table:: eco1's eco stage and finish stage
   :header-rows: 1
   :widths: 31 23 23 23

   * -
     - release-1.3-tip (9219c69)
     - spares-before (8729353)
     - spares-after (417b9f9)
   * - patch cells
     - 21
     - 22
     - 22
   * - spares used
     - 23: inv_1 9, o21ai_1 5, a22oi_1 4, nand2_1 3, nand3_1 1, a221oi_1 1
     - 24: inv_1 8, o21ai_1 5, nor2_1 4, a22oi_1 3, nand2_1 2, nand3_1 1, a221oi_1 1
     - 24, the same cells
   * - clusters they come from
     - 3
     - 6
     - 6
   * - setup, slow corner
     - +0.425 ns
     - -1.995 ns (TNS -55.6 ns)
     - -1.746 ns (TNS -50.3 ns)
   * - hold, fast corner
     - +0.099 ns
     - +0.096 ns
     - +0.091 ns
   * - router markers
     - 0
     - 0
     - 0

eco1 misses setup on its merge path in both runs of commit 8729353, so the miss comes from that commit and not from the spare set.
The path runs from ``u_deskew.status_slot_3[2]`` through seven spare gates to ``u_deskew.merged_word[11]``, and in spares-after the spare gates alone take 4.23 ns, one a221oi 1.17 ns of it.
Commit 8729353 changes the base's netlist (57,090 placed cells against 57,561), and eco1's patch against it takes 22 cells with four nor2 gates, where the patch of 9219c69 takes 21.
This is open, and eco2 and eco3 were not run.
