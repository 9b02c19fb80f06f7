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

Release 1.2
-----------

In release 1.2's draw the same change is mutant 94, and run release-1.2 gave eco2 80.0% (16 of 20) with 94 among the survivors, while the base and eco1 proved it equivalent.
Mutant 94 is equivalent in eco2 as well, because eco2 leaves the framer as it is.
``sync_count`` is read only in ``STATE_VERIFY``, and the one way into that state loads it with 1, so the bit that the mutant clears on the way back to ``STATE_SEARCH`` is never read.
No bench run can catch it, so a test is no answer, and the verdict rests on sign-off's proof alone.

Sign-off tried two forms of the proof that the difference dies (``proofs/spread94``) and then the equivalence proof (``proofs/proof94``), each under a processor-time limit that the ``.cmd`` files show (``prlimit --cpu=18`` and ``--cpu=20``).
These limits do not follow ``patience``, which scales the tools' wall-clock time-outs alone.
A run of eco1 with ``patience = 3`` added to its configuration ran every proof under the same 18 s and 20 s, so a configuration change cannot give this proof more time.

The first form of eco2's proof was run alone on the model that run mutants-a wrote, with no limit.
It proved the property at frame 395 in every run, after 18.6 to 21.3 s of processor time.
The base's and eco1's models of the same proof reduce to the same 56 registers, but the proof engine ends them at frames 259 and 167, in 13.7 and 6.4 s.
eco2's proof therefore needs about 17 to 21 s against its limit of 18 s, and whether it ends in time depends on the load.
When it ends, 94 is counted as equivalent, mutant 111 (``regs_counters.sv:157``, ``header_mismatch`` never reset, caught in run ``resets``) is counted in its place, and the figure moves to 85%.
Two runs of ``signoff run signoff/chiloe_fmx_eco2.toml --only mutants -j 4`` on the same sources (``make REVISION=eco2 eco-source``), mutants-a while the machine was loaded and mutants-b at the quietest moment found, gave exactly these two figures.
Their load averages were 7.0 and 4.0 when they started, and each run's folder is ``build/signoff-`` and its name.

.. list-table:: eco2's mutant 94, first form of the proof, processor time against its limit
   :header-rows: 1
   :widths: 30 22 18 10 20

   * - run
     - load (1 min, during the proof)
     - proof time (s)
     - limit (s)
     - control figure
   * - release-1.2
     - three sign-off runs and the seed regression
     - cut at 18, frame not kept
     - 18
     - 80.0% (16 of 20)
   * - mutants-a
     - 9.7
     - cut at 17.96, frame 392
     - 18
     - 80.0% (16 of 20)
   * - mutants-b
     - 7.0
     - proved in 17.01 at frame 395 (strict form 16.02)
     - 18
     - 85.0% (17 of 20)
   * - alone, no limit (four runs)
     - 9 to 12
     - 18.6 to 21.3, proved at frame 395
     - none
     - 

Mutant 90 (``local_in.sv:103``, ``u_local_in.b_read_q`` never reset) is the other control mutant whose verdict hangs on a limit.
In the base and eco1 the second form of its proof ends (9.8 and 12.9 s of 18) and the strict form does not, so it is set aside and redrawn.
In eco2 the second form needs 25.4 s alone, so 90 stays a survivor.
If both proofs ended, mutant 112 would be counted as well, and the figure would be 90% if the bench catches it, as it does in the base.
Every other proof that ended did so in at most 3.6 s.
Every other one that was cut was still undecided when run again alone with 60 s (300 s for eco2's spread proofs), but for the thorough equivalence proof of 109, which finds a difference after 31 to 37 s and so leaves 109 a survivor.
None of them can move a figure.

.. list-table:: Proofs that decide a survivor or a redrawn mutant, processor time (s) against limit (runs mutants-base, mutants-eco1-patience3, mutants-a)
   :header-rows: 1
   :widths: 12 12 28 16 16 16

   * - mutant
     - limit (s)
     - proof
     - base
     - eco1
     - eco2
   * - 94
     - 18
     - first form
     - 13.7, proved
     - 6.4, proved
     - cut (needs 18.6 to 21.3)
   * - 94
     - 18
     - strict form
     - 11.7, proved
     - 6.0, proved
     - not reached
   * - 90
     - 18
     - second form
     - 9.8, proved
     - 12.9, proved
     - cut (needs 25.4)
   * - 90
     - 18
     - strict form
     - cut
     - cut
     - not reached
   * - 90
     - 18
     - first form
     - cut
     - cut
     - cut
   * - 4, 102
     - 18
     - first and second forms
     - cut
     - cut
     - cut
   * - 108
     - 18
     - both forms
     - 2.5, proved
     - 2.8, proved
     - 2.5, proved
   * - 109
     - 18
     - first form
     - 2.4, reaches an output
     - 3.6, reaches an output
     - 3.2, reaches an output
   * - 4, 102 (and 90, 94 in eco2)
     - 20
     - equivalence (thorough)
     - cut
     - cut
     - cut
   * - 109
     - 20
     - equivalence (thorough)
     - cut (differs after 34.1)
     - cut (differs after 31.0)
     - cut (differs after 36.6)
   * - every mutant
     - 20
     - equivalence (quick)
     - at most 7.6
     - at most 7.6
     - at most 7.8

So eco2's control figure cannot be made repeatable from the project's side, and no configuration change was made.
The bench cannot catch an equivalent mutant, and the proof's limit is fixed by sign-off within the spread of the time that eco2's proof needs.
Until sign-off's proof limits follow ``patience``, eco2's figure is 80% or 85% by the machine's load (90% if the proof of 90 ever ended too), every one above the bar of 70%, and each release record gives the figure of its own run.
The proof times come from the processor time of each prover, read from the system while the runs went on, and from running the models of those runs again by hand, because sign-off deletes each model after its proof.
Load is the one-minute load average of the 15-core machine, with other work of the project running beside the runs.

The project's own proof
-----------------------

Since sign-off's proof cannot be given more time, ``tests/formal/framer_sync`` proves mutant 94 equivalent with the time it needs.
It builds the mutant from rtl/rx_framer.sv by script (bit 0 of sync_count cleared where verification falls back to search), runs it beside the original on the same inputs from reset, and proves by induction that every output of the framer is equal in every cycle.
Its auxiliary invariants say that the copies differ in sync_count alone, and only in the search state, which no output reads.
The proof ends in under a second with smtbmc and Z3, and its cover shows the fallback taken with the copies' counts apart.
With the mutation moved to the count's increment instead, which does change the lock, the induction fails (a run by hand), so the proof is seen to fail on a mutant that is not equivalent.
The proof does not change sign-off's figure, which stays as the table above gives it for each run, and is listed with the open items.

Running ``sh tests/formal/run.sh`` for this record showed that the older proofs no longer elaborated: release 1.1 put clock gates into apb_slave, ring_tx and local_in, whose cell the proofs lacked.
tests/formal/clock_gate.sv now models the gate for them, with the proofs in multiclock mode at twice their depth.
select_wrap and mailbox_sent pass again.
apb_ready and local_read fail in their base case, since their checks were written for one clock without gates and were not reworked; run.sh lists them as failed and exits 1, and both stand as misses with the open items.
