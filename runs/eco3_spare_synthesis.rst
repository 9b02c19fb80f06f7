eco3's patch from the spare set's cells
=======================================

eco3's gate-level patch is taken from a second synthesis of eco3's sources in which every gate that the spare set lacks is barred, so that each new gate takes one spare of its own cell.
In release 1.3 the patch came from eco3's own synthesis, which mapped the merge rule into or2, a21o, nor2b and nand2b gates that the eco stage builds from two spares each, and the worst merge path passed ten spare gates.

Method
------

``SPARE_SYNTHESIS`` in flow/revision.mk names the revisions whose patch comes from such a synthesis, now eco3 alone.
For these the flow lists the gates of the libraries that the spare plan lacks (scripts/spare_cells.py, which reads the plan's cell lines at each run, so a cell that the plan gains is freed) and synthesizes the revision's sources again into ``build/eco3/spare_synth`` with those gates barred beside the flow's own list.
Registers and tie cells keep the flow's cells, because a new register takes a spare flop whatever its cell.
For eco3 the synthesis also takes its wires as three times as long as those of placed logic (``SPARE_WIRE_FACTOR_eco3``), because the patch's gates stand on spares of clusters up to a lattice pitch apart.
The patch script then compares eco2's final netlist with that synthesis as before and, given the plan (``--spare-plan``), fails without writing a patch if a new gate is of a cell that the plan lacks.
eco3's own synthesis is kept as it was, because sign-off's equivalence check and the flow's proof compare the final netlist with it.
Unchanged logic is still matched by signature, so the patch replaces the merge rule alone, with u_deskew.u_select.choose_b as its only target, and removes the same two dead gates.

Release 1.3 sources
-------------------

The figures below come from run spare-synth-1.3, an export of commit 9219c69 (the sources, constraints and flow of release 1.3) with this change applied, in which the base, eco2 and eco3 were built with ``THREADS=4``.
The column for eco3's own synthesis is the same run with ``SPARE_SYNTHESIS=`` on the command line.
It gives again the patch, the spares and the margins that the record of eco3 (section Gate-level patch) gives for release 1.3, so the run stands for that release.
The merge path is the worst path of clk_line that passes spare gates, read from the finish stage's setup report and from sign-off's (``signoff run signoff/chiloe_fmx_eco3.toml --only slack`` with an output folder of its own).

.. list-table:: eco3 on eco2's layout, release 1.3 sources
   :header-rows: 1
   :widths: 28 36 36

   * -
     - eco3's own synthesis
     - spare synthesis
   * - patch cells
     - 23 new, 2 dead, 3 pins reconnected
     - 31 new, 2 dead, 3 pins reconnected
   * - new cells the spare set lacks
     - 8: nand2b_1 4, nor2b_1 2, or2_1 1, a21o_1 1
     - none
   * - spares taken
     - 31: inv_1 12, o21ai_1 5, nand2_1 5, nor2_1 4, a22oi_1 2, a21oi_1 2, nand3_1 1
     - 31: inv_1 10, nor2_1 7, nand2_1 4, o21ai_1 3, a22oi_1 3, a21oi_1 3, nand3_1 1
   * - worst merge path
     - status_slot_3[2] to merged_word[0]
     - status_slot_3[2] to merged_word[0]
   * - spare gates on it
     - 10
     - 10
   * - setup, finish stage / sign-off
     - +0.017 / +0.118 ns
     - +0.046 / +0.124 ns
   * - equivalence of the final netlist
     - passed in release 1.3
     - passed

The spare synthesis removes every two-spare build, but the merge path keeps ten spare gates and gains only 0.006 ns at sign-off.
Its spares lie in clusters 09_09 (13), 10_09 (11), 09_10 (4) and 10_10 (3), and sign-off's worst path (slow corner, func) reads, from the base's nand4 ahead of the patch::

   Fanout       Cap      Slew     Delay      Time   Description
        2   51.5086    0.9483    0.8912    4.7569 v _64012_/Y (sg13g2_nand4_1)
        2   33.3326    0.4102    0.5724    5.3293 ^ spare_09_09_inv_1_2/Y (sg13g2_inv_1)
        2   27.5067    0.2249    0.3467    5.6760 v spare_10_09_nor2_1_1/Y (sg13g2_nor2_1)
        1    3.2777    0.0713    0.1011    5.7771 ^ spare_10_09_inv_1_3/Y (sg13g2_inv_1)
        1   22.4479    0.2256    0.2305    6.0076 v spare_10_09_nand2_1_1/Y (sg13g2_nand2_1)
        1    4.6570    0.1400    0.2242    6.2318 ^ spare_09_09_o21ai_1_2/Y (sg13g2_o21ai_1)
        2   24.2635    0.3243    0.2861    6.5178 v spare_09_09_nand2_1_0/Y (sg13g2_nand2_1)
        1   21.4477    0.2176    0.2843    6.8021 ^ spare_09_09_nand2_1_1/Y (sg13g2_nand2_1)
        1   26.3722    0.3071    0.3596    7.1617 v spare_09_10_a21oi_1_0/Y (sg13g2_a21oi_1)
        1    6.5633    0.1798    0.2608    7.4225 ^ spare_10_10_a22oi_1_0/Y (sg13g2_a22oi_1)
        3   24.7505    0.1554    0.2221    7.6446 v spare_10_10_inv_1_3/Y (sg13g2_inv_1)
        1   18.2590    0.3119    0.3175    7.9621 ^ _57927_/Y (sg13g2_a22oi_1)
                                           0.1244   slack (MET)

Settings tried
--------------

The spare synthesis was run on the same sources at four settings, each followed by the patch and eco3's layout; only the last was kept.

.. list-table:: Spare synthesis settings, merge path at the finish stage
   :header-rows: 1
   :widths: 40 15 15 30

   * - setting
     - spares
     - spare gates
     - setup, finish stage
   * - the flow's own (medium effort)
     - 22
     - 8
     - -0.256 ns (sign-off -0.137 ns)
   * - effort high
     - 21
     - 6
     - -0.103 ns
   * - goal speed
     - 35
     - 10
     - -0.379 ns
   * - wires three times as long
     - 31
     - 10
     - +0.046 ns (sign-off +0.124 ns)

The number of spare gates does not order these margins.
With the flow's own setting the path has eight spare gates but runs from cluster 09_09 to 10_09 and back, and at the finish stage its spare gates take up to 0.69 ns each, against at most 0.35 ns after the first in release 1.3.
With effort high the base's nand4 ahead of the patch and the first spare behind it take 1.15 and 1.03 ns.
The margin is therefore set mostly by where the eco stage's nearest-spare assignment puts the path's gates, which no synthesis setting controls.
The wire factor does not suit every patch.
Under it eco2's register-read patch grows from 80 to 135 cells, so it is set for eco3 alone.

Sources of 8729353
------------------

Run spare-synth-head built the same steps at commit 8729353 with this change (``make THREADS=4`` of the base and its hand-off, eco-source of eco2 and eco3, then eco2's and eco3's ``revision-layout``).
At that commit the clock gates take scan_en, and the merge logic's layout differs from release 1.3.
The merge paths of eco1 and eco3 miss setup at the finish stage, eco1's by 1.995 ns with its own patch.
eco2's eco stage first stopped with ``eco: net u_deskew.status_a_valid has 9 loads, and its base loads alone pass the limit behind a buffer``, because its patch read that register, which already drives 8 loads.
The patch script now reads a net at its driver's fanout limit (the Liberty's default_max_fanout, 8) from a copy with room or through an inverter on its complement, so eco2's patch reads the flag through one inverter on _32001_ and builds (+0.101 ns at the finish stage).
eco1's patch is unchanged by that rule.

.. list-table:: eco3 on eco2's layout at 8729353
   :header-rows: 1
   :widths: 28 36 36

   * -
     - eco3's own synthesis
     - spare synthesis
   * - patch cells
     - 22 new (or2_1 and nand2b_1 among them)
     - 30 new
   * - spares taken
     - 24
     - 30: inv_1 9, nor2_1 6, nand2_1 6, a21oi_1 4, o21ai_1 3, a22oi_1 2
   * - spare gates on the worst merge path
     - 7
     - 9
   * - setup, finish stage
     - -3.590 ns
     - -1.706 ns
   * - equivalence of the final netlist
     - not run
     - passed

Checks
------

Given eco3's own synthesis of 8729353 and the plan, the patch script stops with ``eco_patch: FAIL: 2 new gates are of cells that the spare set lacks (sg13g2_nand2b_1 1, sg13g2_or2_1 1); no patch written`` and leaves no patch file.
The patch cases in tests/eco cover a plan that lacks or2, which fails, a plan that holds every cell of the patch, a new register outside the plan, and an inverter that the plan lacks; those of the fanout rule failed with the script before it.
The cases of scripts/spare_cells.py read the committed plan, so a plan that gains a cell, as the planned clock-gate and tie-high spares and the resized xor2, xnor2 and mux2 spares will, is covered without a hand-written list.
The synthesis script with neither variable gave the same netlists byte for byte for the base, eco2 and eco3.
After the new patch the region of the revisions still holds a change like eco2 once more (``make REVISION=eco3 spares-left``), with 824 spares left there in spare-synth-1.3 and 821 in spare-synth-head.

eco1 and eco2
-------------

eco1 ships alone on the base and eco2's masks are made before eco3's change is approved, so both keep the patches of their own synthesis.
eco3's setting would give neither a better patch at 8729353 (patch only, no layout).
eco1's patch would have 28 new gates, against its own 22 cells on 24 spares.
eco2's would have 135 new cells, against its own 81 cells on 101 spares, and 80 with the barred gates alone.

Not run
-------

No whole sign-off ran on either run, nor sign-off's slack check at 8729353, nor the benches, the scan shift or the spare check on eco3's new layouts.
The merge-path misses at 8729353 are not traced here.
On a build folder without eco2's hand-off, ``make REVISION=eco3 revision-layout`` stops with ``No rule to make target 'build/eco2/handoff/MANIFEST.txt'`` before it builds eco2, so eco2's ``revision-layout`` was run first in both runs.
