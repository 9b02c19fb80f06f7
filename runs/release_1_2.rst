Release 1.2
===========

Release 1.2 is commit 6aecc9d.
It was built and judged by one run of ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_SEED_JOBS=4 THREADS=4`` (run release-1.2) in a clean checkout of that commit with an empty build folder, on a machine of 15 cores and 48 GB, with a 12 GB swap file added 40 minutes into the run as a guard against the kernel's memory limit; it was not used.
The flow ran at its pinned thread count of 4, the eco stage's router at 8, the three sign-off runs side by side with 4 jobs each, and the seed regression beside them with 4 simulations at a time.
The run took 2 h 9 min from the checkout to the last verdict (2026-12-26T17:51:19Z to 2026-12-26T19:59:53Z), of which the base's synthesis to hand-off views took about 4 minutes; the rest was sign-off.
``signoff run --release`` then ran on each configuration in the same checkout with 5 jobs and its own output folder (``build/release/NAME``): the base's and eco2's from 19:20, as soon as their parts of ``make signoff`` had ended, and eco1's from 19:44 with 4 jobs, before eco1's part had ended, beside the end of ``make signoff``.
The base's took 36 minutes, eco2's 36 minutes and eco1's 64 minutes, to 20:48:38Z.

Verdicts
--------

::

  make signoff:      SIGNOFF PASS chiloe_fmx: 30 passed; not applicable: frozen, levels, faults, record
  make signoff:      SIGNOFF PASS chiloe_fmx_eco1: 31 passed; not applicable: levels, faults, record
  make signoff:      SIGNOFF PASS chiloe_fmx_eco2: 31 passed; not applicable: levels, faults, record
  signoff --release: SIGNOFF PASS chiloe_fmx: 31 passed; not applicable: frozen, levels, faults
  signoff --release: SIGNOFF PASS chiloe_fmx_eco1: 32 passed; not applicable: levels, faults
  signoff --release: SIGNOFF PASS chiloe_fmx_eco2: 32 passed; not applicable: levels, faults

``make signoff`` also ran the project's own checks, and each passed: the spare check on the placed and the final base and the committed spare table against the build's, clock targets in both modes, the clock tree's shape, no TopMetal2 shape in the GDS, the scan shift through every chain of each final netlist, the four-state run, equivalence of each final netlist with its RTL, hold on the base's ten worst endpoints, the supply shapes of each revision against the base's and the seed regression, and it wrote each revision's mask changes (1,020 of 1,020 simulations passed in 3,776 s).
In the same checkout after the run, ``make pin-check`` passed (every pin, layer, position and the order on each edge equal to release 1.0's floorplan built from 0522588: 130 south, 103 east, 84 north).
The run wrote its figures to ``runs/signoff.csv`` with ``--record``, which the release runs compared against; the file was committed after the run.
Beside the run, ``make equal-outputs`` in the work tree at commit 8a7e492, whose RTL, bench and patches of the top-level bench are those of 6aecc9d, gave every output port of the base and both revisions equal to release 1.1's at every clock edge in all 34 bench runs (11, 12 and 11).
A clean checkout of f82885d ran ``.ci/run`` with an empty HOME: 14 passed, 0 failed, in 23 min 45 s; the later commits up to 6aecc9d add a test, records and documents.
Short excerpts of the base's reports are in ``runs/reports/release_1_2_excerpts.txt`` and the check lines of all six runs in ``runs/reports/release_1_2_verdicts.txt``.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures come from run release-1.1 (commit 1f4ef88), release 1.2's from run release-1.2; the clock targets from ``make clock-targets``, the revisions' changes from sign-off's frozen check and ``make mask-changes``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure
     - release 1.1
     - release 1.2
   * - placed cells, base (sign-off placement)
     - 54,451
     - 57,546, with 2,122 spare and 795 tie cells
   * - power on the workload, typical corner, base / eco1 / eco2
     - 74.36 / 74.34 / 74.39 mW
     - 75.06 / 75.04 / 75.11 mW
   * - setup, slow corner, func, base / eco1 / eco2
     - +0.497 / +0.497 / +0.497 ns
     - +0.583 / +0.485 / +0.582 ns
   * - hold, fast corner, func, base / eco1 / eco2
     - +0.008 / +0.008 / +0.009 ns
     - +0.099 / +0.099 / +0.098 ns
   * - hold, fast corner, shift, base / eco1 / eco2
     - +0.008 / +0.008 / +0.009 ns
     - +0.070 / +0.070 / +0.067 ns
   * - clk_line insertion, slow / fast (base)
     - 2.358 / 1.222 ns
     - 2.264 / 1.063 ns
   * - PHY port-register spread, slow / fast (base)
     - 0.249 / 0.133 ns
     - 0.290 / 0.145 ns
   * - static drop, VDD / VSS (base)
     - 0.16% / 0.20%
     - 0.157% / 0.232%
   * - eco1: cells added / moved / resized / removed
     - 22 / 0 / 0 / 2
     - 0 / 0 / 0 / 0
   * - eco1: spares used
     - none
     - 23: inv_1 9, o21ai_1 5, a22oi_1 4, nand2_1 3, a221oi_1 1, nand3_1 1
   * - eco1: masks changed
     - every mask of the added cells' layers
     - Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1 and every base layer unchanged
   * - eco1: nets rerouted
     - 37 touched by the patch
     - 69: 52 changed, 15 that pass over changed pins, and the 2 output nets of the dead gates, whose wires went
   * - eco2: cells added / moved / resized / removed
     - 76 / 0 / 0 / 24
     - 0 / 0 / 0 / 0
   * - eco2: spares used
     - none
     - 97: inv_1 38, a22oi_1 18, nand2_1 13, nor2_1 6, nor3_1 6, nand4_1 5, nand3_1 4, nor4_1 3, a21oi_1 1, buf_4 1, sdfrbpq_1 2
   * - eco2: masks changed
     - every mask of the added cells' layers
     - Metal1 to Metal5 and Via1 to Via4; TopVia1, TopMetal1 and every base layer unchanged
   * - eco2: nets rerouted
     - 169 touched by the patch
     - 332: 259 changed and 54 that pass over changed pins, less 5 that came out as before, and the 24 output nets of the dead gates
   * - mutants, all / control (base)
     - 96.7% / 85.0%
     - 96.7% / 90.0%
   * - coverage, lines / branches (base)
     - 98.3% / 91.2%
     - 98.4% / 91.3%

The spares and the moved placement around them cost 0.59 mW, and the new hold target 0.11 mW more (``runs/hold_margin.rst``).
Insertion fell and the port-register spread rose a little with the new placement; both stay inside their limits of 3.0 ns and 0.6 ns.
The drop on VSS rose from 0.20% to 0.23%, at a cell of the decoders' south band, well inside 3%.
eco1's setup of +0.485 ns is its merge path through the spare gates, 0.1 ns short of the base's worst path and well inside the period.

What failed or went unchecked
-----------------------------

Nothing in the run failed.
No revision was built on another revision's layout (SP-2), and the revisions' hold stage has no repair with spare cells, since neither needed one (SP-9).
