Seed regression of release 1.0
==============================

``make seed-regression`` simulates every run of the base bench and of each revision's bench with seeds 1 to 30, single-threaded, side by side (``scripts/seed_regression.py``).
A run passes only when the simulator exits 0 and its log holds the line ``BENCH PASS`` and no ``BENCH FAIL``.
Seeds 1 to 30 hold every seed that failed before: errors 13, poison 14, mailbox 9, 10 and 30, and skew 6, 7, 14, 16, 20, 22, 26 and 28 (``runs/bench_seeds.rst``, ``runs/skew_seeds.rst``).
``make signoff`` runs the regression beside the three sign-off runs, and it fails when one seed fails.

The table below is the regression's own summary from run release-1.0 (``make signoff`` at the release commit, four simulations at a time beside the three sign-off runs), copied from ``build/seeds/summary.rst``.
Its wall time is longer than that of the regression alone, since the sign-off runs shared the cores.

Every bench run was simulated with seeds 1 to 30, 4 simulations at a time, in 2629 s.
1020 of 1020 simulations passed.
The seconds column adds up the wall time of a run's simulations, and the longest column gives its slowest one.
A failing seed is marked with its reason where the bench gave no failing verdict of its own.

========== ========== ===== ====== ====== ============= ======= =======
bench      run        seeds passed failed failing seeds seconds longest
========== ========== ===== ====== ====== ============= ======= =======
chiloe_fmx workload   30    30     0      -             131     6
chiloe_fmx errors     30    30     0      -             259     12
chiloe_fmx skew       30    30     0      -             657     31
chiloe_fmx ringloss   30    30     0      -             459     21
chiloe_fmx mailbox    30    30     0      -             284     13
chiloe_fmx table      30    30     0      -             381     18
chiloe_fmx local      30    30     0      -             219     10
chiloe_fmx resets     30    30     0      -             333     15
chiloe_fmx poison     30    30     0      -             107     6
chiloe_fmx rejoin     30    30     0      -             193     9
chiloe_fmx alone      30    30     0      -             280     14
eco1       workload   30    30     0      -             130     7
eco1       errors     30    30     0      -             267     14
eco1       skew       30    30     0      -             747     36
eco1       ringloss   30    30     0      -             473     22
eco1       mailbox    30    30     0      -             334     17
eco1       table      30    30     0      -             388     18
eco1       local      30    30     0      -             210     12
eco1       resets     30    30     0      -             332     17
eco1       poison     30    30     0      -             105     5
eco1       merge_rule 30    30     0      -             278     15
eco1       rejoin     30    30     0      -             204     11
eco1       alone      30    30     0      -             293     16
eco2       workload   30    30     0      -             134     7
eco2       errors     30    30     0      -             300     14
eco2       skew       30    30     0      -             654     30
eco2       ringloss   30    30     0      -             484     22
eco2       mailbox    30    30     0      -             297     14
eco2       table      30    30     0      -             399     20
eco2       local      30    30     0      -             210     9
eco2       resets     30    30     0      -             342     17
eco2       poison     30    30     0      -             116     6
eco2       rejoin     30    30     0      -             209     10
eco2       alone      30    30     0      -             293     13
========== ========== ===== ====== ====== ============= ======= =======
