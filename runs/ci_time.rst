CI time
=======

``make ci`` runs its sixteen steps in three lanes side by side.
The steps of one lane run one after another, a step whose prerequisite failed is not started and counts as failed, and every step keeps its own log in ``build/ci/``.
Each line of the summary is printed when its step ends, with the step's time and the time since CI started, and ``N passed, M failed`` stays the last line.
Each lane has a fixed job count, which ``scripts/ci.py`` passes to every make call, so that runs repeat and the lanes together never take more than the machine's 15 cores.

.. list-table::
   :header-rows: 1
   :widths: 14 56 16 14

   * - lane
     - steps, in order
     - job count
     - threads
   * - flow
     - model-tests, spare-table-check, xcheck, synth, floorplan, stitch, place, place-checks, equiv, scan-sim, scan-capture, early, targets, formal
     - ``THREADS=4``
     - 4
   * - quick
     - signoff-quick
     - ``CHECK_JOBS=5``
     - 5
   * - revisions
     - revision-benches, with one partial sign-off run of each revision side by side
     - ``REVISION_JOBS=2`` a revision
     - 6 (eco1, eco2, eco3)

The three lanes take 15 threads with three revisions.
``scripts/ci.py`` reads the revision list from ``make revisions`` and stops before any step is started when the lanes would need more than 15 threads, as a fourth revision at 2 jobs would (17), so a job count must be lowered when a revision is added.

No two lanes write the same folder or file.
The flow lane writes ``build/chiloe_fmx``, ``build/tb/xcheck``, ``build/signoff-early`` and ``build/formal``, and the quick lane ``build/signoff-ci``.
Each revision writes its own source copy (``build/eco1/src``), its ``build/eco1.source.log``, its log ``build/eco1.bench.log`` and its sign-off folder ``build/signoff-ci-eco1``.
eco3's copy is made from the committed patches of eco2 and eco1 and does not read ``build/eco2/src``.
The log of revision-benches holds each revision's own log in order, headed by its result (``== eco1: passed``).

Choice of the job counts
------------------------

The bench check of every sign-off run waits for one C++ compile of the Verilator model.
Its largest file (``Vbench___024root__6.cpp``) is 53 MB for the base and eco2 and 121 MB for eco1 and eco3, and one compiler process takes it alone, with up to 4.5 GB of memory.
Sign-off gives one bench build at most 4 cores, so a revision's run gains little above 2 jobs, and eco1 and eco3 take as long as their largest file.
The mutants of signoff-quick are the only part that speeds up with more jobs, so the quick lane takes the cores that the flow and the revisions leave.
Without the other lanes, and with other runs at a load of about 5, ``make signoff-quick CHECK_JOBS=5`` took 592 s, its bench 258 s (run quick-j5, commit 923841f).

Times
-----

Run ci-sequential is the last clean run of ``.ci/run`` before this change, with the steps one after another.
Runs ci-lanes-1 (commit 1d89772, eco1 and eco2), ci-lanes-2 (commit d921531, with eco3) and ci-lanes-3 (commit d784442, which adds a change of ``make signoff`` that CI does not run) were each started in a fresh clone under ``/work`` with a plain ``build/`` folder, as ``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run``.
All three ended with ``14 passed, 0 failed`` and exit 0.
Times are in seconds.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - step
     - ci-sequential
     - ci-lanes-1
     - ci-lanes-2
     - ci-lanes-3
   * - model-tests
     - 18
     - 22
     - 26
     - 19
   * - spare-table-check
     - 0
     - 0
     - 0
     - 0
   * - xcheck
     - 2
     - 2
     - 2
     - 1
   * - synth
     - 17
     - 15
     - 17
     - 10
   * - floorplan
     - 2
     - 2
     - 2
     - 1
   * - stitch
     - 7
     - 5
     - 8
     - 4
   * - place
     - 72
     - 69
     - 89
     - 66
   * - place-checks
     - 4
     - 4
     - 4
     - 4
   * - equiv
     - 43
     - 44
     - 52
     - 45
   * - scan-sim
     - 6
     - 8
     - 7
     - 7
   * - early
     - 92
     - 131
     - 109
     - 106
   * - targets
     - 3
     - 4
     - 3
     - 2
   * - signoff-quick
     - 413 at 12 jobs
     - 818
     - 819
     - 733
   * - revision-benches
     - 741, eco1 then eco2 at 12 jobs
     - 777
     - 759
     - 685
   * - whole ``.ci/run``
     - 1,425 (23 min 45 s)
     - 822 (13 min 42 s)
     - 823 (13 min 43 s)
     - 737 (12 min 17 s)

In ci-lanes-3 the flow lane ended at 265 s, eco2's bench at 322 s, eco1's at 654 s and eco3's at 683 s, and signoff-quick at 733 s with its bench at 410 s and its mutants at 732 s.
In ci-lanes-2 the same ends came at 319, 408, 758, 747 and 819 s.
The critical path is signoff-quick, with eco1's and eco3's bench compiles less than a minute behind it.
eco3 adds one revision run of eco1's size beside the others, so it added 2 threads and no time.
The base's mutant figures in ci-lanes-2 and ci-lanes-3 were 96.7% of all mutants and 90.0% of the control mutants.

The proofs
----------

``make formal`` was added to the end of the flow lane after these runs, since the lanes leave no threads for a fourth lane and the flow lane ends some 400 s before signoff-quick.
Its proofs take 2 of the lane's 4 threads, so the thread budget is unchanged.
Alone it took 395 s at a load of about 2 (run formal-clean, record Proofs under clock gates), which would end the flow lane at about 660 to 715 s, still before signoff-quick.
No whole CI run with the step has been timed.

Load during the runs
--------------------

Other runs were going on the machine during every measurement.
The load average was 10.2, 9.6 and 9.6 when ci-lanes-1, ci-lanes-2 and ci-lanes-3 started, and during the runs the one-minute load was between 10 and 27 (means 19, 18 and 15), against at most 15 threads of CI.
The other work was partial and whole sign-off runs of the revisions (mutant proofs, DRC, static timing), a seed regression of eco3, a layout hand-off at 4 threads and GDS comparisons.
Memory in use peaked at 31.7 GB (ci-lanes-3).
Under this load eco1's bench compile took 9 min 24 s (ci-lanes-3) and 10 min 48 s (ci-lanes-2), against 6 min 13 s in the build of an earlier sequential CI run, and eco1's bench runs took 47 s in all in ci-lanes-2, which sign-off notes as slow.
The mutants of signoff-quick took 313 s and 336 s after its coverage, about as long as in run quick-j5.
The wall times are therefore upper bounds for an idle machine.
The load of run ci-sequential was not recorded.

Not measured
------------

No run was made on an idle machine, so the idle wall time of the lanes is not known.
A failing step was tried only with a stand-in for make (a failed synth left its eight dependents unstarted and counted as failed, and a failed revision-benches failed CI) and with two made-up revisions, which failed revision-benches with both revisions' logs and results.
The branch took ca402cb after ci-lanes-3, which copies one more script into each revision's sources, and 9732eed then ran each revision's model tests in its lane.
CI was timed again in two clean checkouts with an empty HOME while run release-1.3 went on beside them: b402e67 took 11 min 14 s (13 passed, 1 failed, the composing-patch tests, whose small tree lacked the copied script; fixed in f2f2b2f), and 7151610 took 13 min 30 s with 14 passed and 0 failed, beside two sign-off runs and a layout build.
The scan capture check was added after place as the fifteenth step.
Its flow lane alone, run by ``scripts/ci.py``'s own lane code in a clean clone of 76d00bd with an empty HOME and the CI job counts (run capture-ci), passed its 13 steps and ended at 202 s, with scan-capture taking 18 s and model-tests 21 s with the check's tests.
The quick and revision lanes were not run beside it, because they take 11 more threads, so the whole of ``.ci/run`` was not timed after the change.
The flow lane ended at 265 s in ci-lanes-3 against signoff-quick at 733 s, so 18 s more in the flow lane leaves the critical path, and the whole run of about 12 to 14 minutes, unchanged.

Run ci-1.4 (commit 3da7899, a clean clone under ``/work`` with an empty HOME, ``env -i`` and the machine's tool paths, ``bash .ci/run``) took 11 min 43 s with 16 passed and 0 failed, with the scan capture step and the proofs (``make formal``) in the flow lane.
The flow lane's proofs took 372 s and ended it at 651 s; the revision lane ended at 658 s and the whole run at 699 s.
Nothing else ran on the machine during it, so this is the first idle figure; it stays under the 20 minutes within which the proofs may run in CI.

Run ci-repairs (commit 7405b4a, the repaired RTL with the port cases, the same way) took 11 min 42 s with 16 passed and 0 failed, beside eco3's sign-off run and, in its last minutes, the base's.
The proofs took 485 s and ended the flow lane at 701 s, and signoff-quick, now with the long port_cases run, ended the quick lane at 702 s.

Run ci-queues (commit 2936033, the stream queues and the window group, the same way) took 14 min 36 s with 16 passed and 0 failed, beside the base's and eco1's sign-off runs and the seed regression of run head-1.
The proofs took 627 s and ended the flow lane at 874 s, and signoff-quick ended the quick lane at 745 s.
The run before it, at 3485b5b, failed signoff-quick and revision-benches, because port_cases failed in Verilator on a pair of mbxcut that it read as a cut after 0 words (mended in 2936033, ``runs/stream_queues_window_group.rst``).
Run ci-queues-2 (commit 42abae6, the queue registers in their own scopes) took 19 min 52 s with 16 passed and 0 failed, beside the layouts and the first sign-off checks of run queues-1; signoff-quick, the last step, ended at 1,187 s.
