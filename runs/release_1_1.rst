Release 1.1
===========

Release 1.1 is commit 1f4ef88.
It was built and judged by one run of ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4 SIGNOFF_SEED_JOBS=4`` (run release-1.1) in a clean checkout of that commit with an empty build folder, on a machine of 15 cores and 48 GB, with a 16 GB swap file in place as a guard against the kernel's memory limit; at most 2 GB of it was used.
The flow ran at its pinned thread count of 4 (THREADS), the three sign-off runs side by side with 4 jobs each, and the seed regression beside them with 4 simulations at a time.
The run took 1 h 36 min from the checkout to the last verdict (2026-12-26T12:04:20Z to 2026-12-26T13:40:45Z), of which the base's synthesis to hand-off views took about 4 minutes and each revision's build about 2 more; the rest was sign-off.
``signoff run --release`` then ran on each configuration in the same checkout with 5 jobs and its own output folder (``build/release/NAME``): eco2's from 13:19 and the base's from 13:27, beside the end of ``make signoff``, and eco1's from 13:48 to 14:35, with a CI run of the project beside it. They took 28 minutes (base), 29 minutes (eco2) and 47 minutes (eco1).

Verdicts
--------

::

  make signoff:        SIGNOFF PASS chiloe_fmx: 30 passed; not applicable: frozen, levels, faults, record
  make signoff:        SIGNOFF PASS chiloe_fmx_eco1: 31 passed; not applicable: levels, faults, record
  make signoff:        SIGNOFF PASS chiloe_fmx_eco2: 31 passed; not applicable: levels, faults, record
  signoff --release:   SIGNOFF PASS chiloe_fmx: 31 passed; not applicable: frozen, levels, faults
  signoff --release:   SIGNOFF PASS chiloe_fmx_eco1: 32 passed; not applicable: levels, faults
  signoff --release:   SIGNOFF PASS chiloe_fmx_eco2: 32 passed; not applicable: levels, faults

``make signoff`` also ran the project's own checks, and each passed: clock targets in both modes, the clock tree's shape with every SRAM clock pin on a free-running net (``make clock-tree``), no TopMetal2 shape in the GDS, the scan shift through every chain of each final netlist, the four-state run, equivalence of each final netlist with its RTL, hold on the base's ten worst endpoints, the supply shapes of each revision against the base's and the seed regression (1,020 of 1,020 simulations passed in 3,175 s).
In the same checkout after the run, ``make pin-check`` passed (every pin, layer, position and the order on each edge equal to release 1.0's floorplan built from 0522588: 130 south, 103 east, 84 north) and ``make equal-outputs`` gave every output port equal to release 1.0's at every clock edge in all eleven bench runs.
The run wrote its figures to ``runs/signoff.csv`` with ``--record``, which the release runs compared against; the file was committed after the run.
Short excerpts of the base's reports are in ``runs/reports/release_1_1_excerpts.txt`` and the check lines of all six runs in ``runs/reports/release_1_1_verdicts.txt``.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures come from run release-1.0 (commit 0522588), release 1.1's from run release-1.1; the power by unit from ``scripts/power_record.py`` on each run's base, the clock targets from ``make clock-targets``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0, base
     - release 1.1, base
     - release 1.1, eco1 / eco2
   * - power on the workload
     - 95.04 mW
     - 74.36 mW
     - 74.34 / 74.39 mW
   * - macros
     - 39.02 mW
     - 36.49 mW
     -
   * - sequential
     - 36.21 mW
     - 20.36 mW
     -
   * - clock tree
     - 12.26 mW
     - 8.87 mW
     -
   * - combinational
     - 7.54 mW
     - 8.63 mW
     -
   * - decoder A / decoder B
     - 20.27 / 20.00 mW
     - 17.07 / 16.71 mW
     -
   * - deskew and merge
     - 20.22 mW
     - 14.54 mW
     -
   * - transmitter A / transmitter B
     - 5.82 / 5.74 mW
     - 5.74 / 5.63 mW
     -
   * - slot table, equalizer, local input, register file
     - 6.98, 3.96, 2.22, 3.99 mW
     - 6.13, 2.23, 1.89, 0.55 mW
     -
   * - clock tree shared between units
     - 5.50 mW
     - 3.49 mW
     -
   * - placed standard cells (synthesized)
     - 50,600 (38,584)
     - 54,451 (41,681)
     - 54,471 / 54,503
   * - registers, clock gates
     - 7,906, 42
     - 7,926, 139
     -
   * - setup, slow / fast (func)
     - +0.911 / +2.393 ns
     - +0.497 / +2.402 ns
     - +0.497 / +2.402 ns
   * - hold, fast, func / shift
     - +0.034 / +0.034 ns
     - +0.008 / +0.008 ns
     - +0.008 / +0.009 ns
   * - clk_line insertion, slow / fast
     - 2.015 / 0.970 ns
     - 2.358 / 1.222 ns
     - 2.358 / 2.359 ns slow
   * - PHY port-register spread, slow / fast
     - 0.244 / 0.132 ns
     - 0.249 / 0.133 ns
     - 0.249 / 0.249 ns slow
   * - static IR drop, VDD / VSS
     - 0.108% / 0.138%
     - 0.16% / 0.20%
     - 0.16% / 0.20%
   * - coverage, lines / branches
     - 98.0% / 97.0%
     - 98.3% / 91.2%
     - 98.3% / 91.2%
   * - mutants, all / control
     - 96.7% / 90.0%
     - 96.7% / 85.0%
     - 96.7% / 85.0%

Setup margin at the slow corner moved into the decoders: the worst path now runs from the key solver's lambda register back into it, through the hold mux and the update logic, both ends behind the solver's own clock gate (+0.497 ns; the corrector's root operand follows at +0.507 ns).
The worst hold path is the slot table's B0 address input, driven from transmitter B's table address, whose macro clock arrives about 0.18 ns after the launching register (+0.008 ns); the next worst endpoint has +0.047 ns.
The flow repairs hold at SRAM inputs with 0.15 ns in hand on global routes and 0.02 ns on the routed block, and sign-off's extraction reads such paths tighter than the flow's (``runs/liberty_correlation.rst``).
The insertion rose because about 70% of the registers now sit behind gates, each with its own subtree, and the deepest sinks are gated (``runs/clock_tree.rst``).
The worst static drop sits in the rows just below the codeword buffers in both releases; release 1.1 puts about 2,400 more cells into the decoders' rows there, and the drop rose although the total power fell.
Branch coverage fell because the gated processes keep their load condition, and a condition that equals its gate's enable is never false at a clock edge that the gate lets through.
eco2's control mutants gave 85.0% in this run, where run release-1.0 gave 80.0% (``runs/eco2_control_mutants.rst``).

Not run or not met
------------------

* The codeword buffers still write and read the parity words (the specification's Power chapter): the decoder's unit bench checks the corrected parity words, and that bench is not changed in this job.
* Mutant 111, the reset of HEADER_MISMATCH removed, survives; the locked bench clears the counter before it reads it (``runs/mutant_survivors.rst``).
* The flow's power estimate was run at placement on release 1.0 and on the final base only; each step was judged on the routed base by sign-off's power check (``runs/power_steps.rst``).

CI
--

A clean checkout of 67c000d, which holds release 1.1's design, bench, constraints and flow, ran ``.ci/run`` with an empty HOME beside eco1's release run: 13 passed, 0 failed, in 17 min 22 s.
