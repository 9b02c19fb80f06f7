eco2's control mutants between runs
====================================

Run release-1.0 gave eco2 80.0% of its control mutants (16 of 20), in both its ``make signoff`` part and its ``signoff run --release``.
A later clean checkout of d028a15, run with ``make signoff SIGNOFF_JOBS=4 SIGNOFF_SEED_JOBS=4``, gave 85.0% (17 of 20), with survivors 91, 100 and 105.
The design, bench and seeds were the same, and sign-off pins the simulator's seed in every mutant run (``+verilator+seed+1``), so the simulations repeat exactly.

The mutant that differed is 93, ``rx_framer.sv:111: u_rx_a.u_framer.sync_count[0] stuck at 0 in 'state <= STATE_SEARCH;'``.
Before a control mutant is simulated, sign-off tries to prove that it cannot reach an output, and a proved one is counted as equivalent and replaced by the next mutant of the draw.
That proof (``proofs/spread93``, a property-directed reachability run) has a limit of 18 s of processor time.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - proof of mutant 93
     - verdict of mutant 93
   * - release-1.0, base (both parts)
     - proved in 9.4 s
     - equivalent, replaced in the draw
   * - release-1.0, eco2 (both parts)
     - cut at its limit, still at frame 7 after 12.5 s
     - simulated, survived
   * - clean checkout of d028a15, eco2
     - not kept; 17 of 20 with 93 absent from the survivors
     - counted as equivalent, replaced by a mutant that the bench caught

eco2's netlist adds the sticky flags to the design that the proof reads, and its proof needs more time than the base's, close to the limit.
During run release-1.0 three sign-off runs and the seed regression shared the machine, and the processor time of the same proof grows when cores share caches and memory bandwidth.
The clean-checkout run, with fewer jobs side by side, ended the proof in time, so mutant 93 left the draw and one more mutant took its place.
The record of that run is not on this machine, so the replacing mutant is not named here.

So the control-mutant figure of eco2 depends on the machine's load while sign-off runs, through the time limit of one proof.
Both outcomes are above the bar of 70%, and mutant 93 is listed with the survivors in runs/mutant_survivors.rst.
The release records give the figure of their own run.

Run release-1.1 (commit 1f4ef88), with the RTL of release 1.1, gave 85.0% for eco2 and for the base and eco1 alike, in both its parts.
