Sign-off of the new base before release 1.4
===========================================

The base with the clock gates on scan_en, the new spare clusters and the extraction read before the constraints was judged twice before the release run, and the schedule of ``make signoff`` was tried once.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - run
     - commit
     - what it gave
   * - dev-base-0
     - 9e27f26
     - ``signoff run signoff/chiloe_fmx.toml -j 5``, stopped before its verdict once its electrical check had failed
   * - dev-base-1
     - b376473
     - whole run: SIGNOFF PASS, 30 passed; power 73.52 mW, IR drop 0.14%, mutants 96.7% / 85.0%, setup +0.180 ns, hold +0.004 ns (shift)
   * - so-base
     - cdf60ec
     - ``--only timing``: setup +0.182 ns, hold +0.088 ns in both modes

Two faults and their fixes
--------------------------

dev-base-0's electrical check failed on one SRAM clock pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_rx_b.u_codeword_buffer.u_mem/B_CLK 0.7758 ns (at most 0.5952)

The clock stage had hung the pin on the nearest tree net with room above its read registers, which was a net driven 626 um away and shared with two equalizer SRAMs, since the nets nearer the pin were full.
An SRAM clock pin driven from more than 500 um away now takes a clock buffer of its own beside it (commit c51ba34); five pins take one, and no pin is over its slew limit at the finish stage or in so-base.

dev-base-1 passed, but read shift-mode hold of +0.0037 ns at ``u_tx_b.tx_port_q[5]$_DFF_PP0_/SCD`` from ``scan_in[0]``, under the +0.02 ns that the project keeps.
The flow repairs hold in the functional mode, in which scan_in carries nothing, so no stage repaired the scan inputs' paths; in release 1.3 they held +0.070 ns or more by chance.
Each scan input now reaches its chain through a delay cell.
Put in at the clock stage (commit 114d030) the cells moved the whole tree and routing, and eco1 fell to -0.736 ns; put in at the hold stage with the hold cells (commit ce31702), only their own nets are routed again, and the scan inputs hold +0.26 ns or more in the flow's shift timing, and the base +0.088 ns in both modes in so-base.

The schedule of make signoff
----------------------------

The two-slot recipe was run once in a clean clone with a stand-in for the sign-off command on the path, which copied so-base's timing folders for the base and printed a pass after 20 s, and with ``SEEDS=1``.
It built the base and the three layouts in order, started eco1's and eco2's sign-off once the layouts were done, eco3's after eco1's, ran the hold-path report and ``make ring-input-hold`` (PASS) after the base's, the seed regression beside them, and printed the memory summary with its limit and the four verdict lines, in 20 min 9 s.
This tests the order and the verdict lines only; no sign-off check ran in it, and the memory figure of that run (30.0 GiB) includes two real sign-off runs that went on beside it.

Not run
-------

No whole sign-off of the base after c51ba34 was made, nor a whole ``make signoff``.
