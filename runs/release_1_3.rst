Release 1.3
===========

Release 1.3 is commit f2f2b2f.
It was built and judged by one run of ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_SEED_JOBS=3 THREADS=4`` (run release-1.3) in a clean checkout of that commit with an empty build folder, on a machine of 15 cores and 48 GB.
The flow ran at its pinned thread count of 4 and the eco stage's router at 8. The sign-off runs of the base, eco1 and eco2 ran side by side with 4 jobs each, eco3's layout was built beside eco2's sign-off and eco3 was judged once eco2's run had ended, and the seed regression ran beside them with 3 simulations at a time.
The run took 3 h 30 min from the checkout to the last verdict (2026-12-26T23:14:55Z to 2026-12-27T02:44:48Z), of which the base's synthesis to hand-off views took about 4 minutes; the rest was sign-off. eco3's sign-off ran from 00:52 to 02:44, after eco2's had ended.

Memory in use peaked at 46.9 GiB of 47.2 GiB, 45 minutes into the run, when the three sign-off runs were in DRC at the same time (``build/signoff-logs/memory.tsv``).
A 12 GB swap file was added 46 minutes into the run as a guard against the kernel's memory limit; it held 2.3 GB at its most (read by hand at 00:24) and about 20 MB for the rest of the run.
So three sign-off runs in DRC at once need about the machine's whole memory, and the fourth, eco3's, runs only after eco2's.

``signoff run --release`` then ran on each configuration in the same checkout with 4 jobs and its own output folder (``build/release/NAME``), each once its part of ``make signoff`` had ended and eco3's had started, with at most three sign-off runs at a time: the base's from 00:53 (43 min), eco2's from 01:19 (41 min), eco1's from 01:37 (84 min) and eco3's from 02:57, once the partial sign-off runs of a CI run beside it had ended (91 min, to 04:27:57Z).

Verdicts
--------

::

  make signoff:      SIGNOFF PASS chiloe_fmx: 30 passed; not applicable: frozen, levels, faults, record
  make signoff:      SIGNOFF PASS chiloe_fmx_eco1: 31 passed; not applicable: levels, faults, record
  make signoff:      SIGNOFF PASS chiloe_fmx_eco2: 31 passed; not applicable: levels, faults, record
  make signoff:      SIGNOFF PASS chiloe_fmx_eco3: 31 passed; not applicable: levels, faults, record
  signoff --release: SIGNOFF PASS chiloe_fmx: 31 passed; not applicable: frozen, levels, faults
  signoff --release: SIGNOFF PASS chiloe_fmx_eco1: 32 passed; not applicable: levels, faults
  signoff --release: SIGNOFF PASS chiloe_fmx_eco2: 32 passed; not applicable: levels, faults
  signoff --release: SIGNOFF PASS chiloe_fmx_eco3: 32 passed; not applicable: levels, faults

``make signoff`` also ran the project's own checks, and each passed: the spare check on the placed and the final base and the committed spare table against the build's, clock targets in both modes, the clock tree's shape, no TopMetal2 shape in the GDS, the scan shift through every chain of each final netlist, the four-state run, equivalence of each final netlist with its RTL, hold on the base's ten worst endpoints, the supply shapes of each revision against the base's, the spares left after eco3, and the seed regression (1,380 of 1,380 simulations passed), and it wrote each revision's mask changes.
The run wrote its figures to ``runs/signoff.csv`` with ``--record``, which the release runs compared against; the file was committed after the run.
After the run, ``make release-compare THREADS=4`` in the same checkout built release 1.2 from 6aecc9d in its own folder and passed in 25 min 16 s: the base's, eco1's and eco2's GDS equal release 1.2's on all 34 layers with the texts, and eco1's and eco2's spares used (23 and 97), rerouted nets (69 and 332) and mask-change reports are the same sets and text.

::

  chiloe_fmx GDS: PASS, 34 layers, XOR empty and texts equal on every one
  eco1 GDS: PASS, 34 layers, XOR empty and texts equal on every one
  eco2 GDS: PASS, 34 layers, XOR empty and texts equal on every one
  release-compare: PASS against build/release-1.2/build, release 1.2 at commit 6aecc9d

eco3's final DEF in this checkout is byte for byte the one of the work tree's build, on which ``make REVISION=eco3 mask-layers`` (commit f22735b) found Via1 to Via4 and Metal2 to Metal5 changed against eco2's GDS and the base's, and no other layer.
Beside the run, ``make equal-outputs`` in the work tree at commit ca402cb, whose RTL, bench and patches are those of f2f2b2f, gave every output port of the base, eco1 and eco2 equal to release 1.2's at every clock edge in all 34 bench runs (11, 12 and 11).
Short excerpts of eco3's reports are in ``runs/reports/release_1_3_excerpts.txt`` and the check lines of all eight runs in ``runs/reports/release_1_3_verdicts.txt``.

eco3 beside eco1 and eco2
-------------------------

The figures come from run release-1.3: sign-off's frozen check against each revision's start for the cells and rerouted nets, ``make mask-changes`` and ``make REVISION=eco3 mask-layers`` for the masks, the eco stage for the spares and ``make clock-targets`` for the clock.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - eco1
     - eco2
     - eco3
   * - made on
     - the base
     - the base
     - eco2
   * - cells added / moved / resized / removed
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - spares used
     - 23: inv_1 9, o21ai_1 5, a22oi_1 4, nand2_1 3, nand3_1 1, a221oi_1 1
     - 97: inv_1 38, a22oi_1 18, nand2_1 13, nor2_1 6, nor3_1 6, nand4_1 5, nand3_1 4, nor4_1 3, a21oi_1 1, buf_4 1, sdfrbpq_1 2
     - 31: inv_1 12, o21ai_1 5, nand2_1 5, nor2_1 4, a22oi_1 2, a21oi_1 2, nand3_1 1
   * - masks changed against its start
     - Via1 to Via4, Metal2 to Metal5
     - Via1 to Via4, Metal2 to Metal5
     - Via1 to Via4, Metal2 to Metal5
   * - nets rerouted against its start
     - 69
     - 332
     - 81 (413 against the base)
   * - setup, slow corner, func
     - +0.485 ns
     - +0.582 ns
     - +0.118 ns
   * - hold, fast corner, func / shift
     - +0.099 / +0.070 ns
     - +0.098 / +0.067 ns
     - +0.096 / +0.067 ns
   * - power on the workload, typical corner
     - 75.04 mW
     - 75.11 mW
     - 75.09 mW
   * - static IR drop, worst rail
     - 0.23% (VSS)
     - 0.23% (VSS)
     - 0.23% (VSS)
   * - PHY port-register spread, slow / fast
     - 0.290 / 0.145 ns
     - 0.286 / 0.143 ns
     - 0.286 / 0.143 ns
   * - clk_line insertion, slow / fast
     - 2.264 / 1.063 ns
     - 2.275 / 1.068 ns
     - 2.275 / 1.068 ns
   * - mutants, all / control
     - 96.7% / 90.0%
     - 96.7% / 80.0%
     - 96.7% / 85.0%

eco3 keeps eco2's clock tree, so its insertion and spread are eco2's.
Its setup is lower than eco1's because its synthesis maps the merge rule into cells that the spare set builds from two spares each (``runs/eco3.rst``).
After eco3 the region of the revisions still holds a change like eco2: 825 spares are left there, against 97 that eco2 took (``make REVISION=eco3 spares-left``).

CI
--

A clean checkout of b402e67 ran ``.ci/run`` with an empty HOME in 11 min 14 s with 13 passed and 1 failed, while eco3's trial sign-off ran beside it: the failure was the tests of the composing-patch check, whose small source tree lacked the file that revision copies now carry, fixed in f2f2b2f.
A clean checkout of 7151610, whose scripts, tests and configurations are those of the release commit and later commits add only records and documents, then ran ``.ci/run`` with an empty HOME in 13 min 30 s with 14 passed and 0 failed, beside eco1's and eco3's release runs and ``make release-compare``.
