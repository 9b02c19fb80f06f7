Power recovery, step by step
============================

Each power change of release 1.1 was built through the whole flow on the base (synthesis to the filled block takes about three minutes) and judged by sign-off's own power check on the routed layout, ``signoff run signoff/chiloe_fmx.toml --only power`` with its own output folder (runs power-step-1 to power-step-4).
That check simulates the final netlist on the workload run and reads the typical corner's extraction, so each figure is the one that the whole sign-off would give for that layout.

.. list-table::
   :header-rows: 1
   :widths: 14 38 12 12 12 12

   * - run
     - RTL
     - power, mW
     - macros
     - sequential
     - clock tree
   * - release-1.0
     - commit 0522588
     - 95.04
     - 39.02
     - 36.21
     - 12.26
   * - power-step-1
     - SRAM wrappers' read-data registers gated (commit 1d589df)
     - 92.95
     - 39.02
     - 34.78
     - 11.80
   * - power-step-2
     - and deskew, equalizer and local input (38123b9)
     - 85.57
     -
     -
     -
   * - power-step-3
     - and register file, slot table and transmitters (cab25af)
     - 80.63
     - 36.49
     - 27.33
     - 9.96
   * - power-step-4
     - and the receive decoders (329897e)
     - 74.36
     - 36.49
     - 20.36
     - 8.87

The class split of power-step-2 was not kept.
Combinational power rose from 7.54 to 8.63 mW, mostly in the decoders' hold muxes, which synthesis maps to an a22oi and an inverter a bit.
The revisions on the layout of power-step-4 drew 74.34 mW (eco1) and 74.39 mW (eco2).

The flow's own estimate (``make power-estimate``, the RTL simulation's activity on every register, SRAM and clock gate) gave 88.7 mW on release 1.0's placement and 75.9 mW on power-step-4's.
At placement it has no clock tree, so it understates a gate's saving, and after the clock-tree stage it reads about 3 mW above sign-off on release 1.0.
Because the whole flow is short, each step was judged on the routed block rather than at placement.

Electrical check
----------------

A whole sign-off of the base at 329897e (run release-1.1-check) passed every check that had finished except the electrical one::

  FAIL  electrical   13 of 19 items passed, 465 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst _64120_/B 2.668 ns (at most 2.507), _37030_/Y 2.654 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_rx_b.u_syndrome.syndromes[246]$_DFFE_PP_/Q 341.1 fF (at most 300), ...

The nets detour through the decoders' rows, which carry about 2,400 more cells than in release 1.0, and global routing's congestion report grew from 2,719 to 6,323 entries.
Margins of 15% on slew and 20% on load for the repair on global routes made it worse (33 violations, setup slack 0.002 ns at the slow corner), because the added buffers crowded the same rows.
The hold stage now repairs slew and load on the routed block's own extraction before it repairs hold, and routes the changed nets again: 38 cells added or resized, no electrical violation left, setup slack +0.421 ns and hold +0.073 ns in the flow's timing of the finished block (commit 418778f).
The same run's other checks, bench, gatesim, rtl, equiv, slack, clocks, power, ir, coverage, mutants and lvs among them, passed.
Its DRC had found nothing in seven of its nine decks when that layout was replaced.

The errors run
--------------

Sign-off's power check reads the workload alone.
For information, the flow's own power report after the clock-tree stage (``make power-estimate ESTIMATE_STAGE=cts``, with ``ESTIMATE_TEST=errors`` for the errors run, ``+test=errors +seed=2``) gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - layout
     - workload, mW
     - errors run, mW
   * - release 1.0 (commit 0522588)
     - 98.4
     - 99.1
   * - release 1.1 base (commit 418778f, the layout of the release)
     - 82.1
     - 82.1

The estimate after the clock-tree stage has no routed wires and reads about 3 mW above sign-off on release 1.0 (95.0 mW) and about 8 mW above it on release 1.1.
On release 1.1 the two runs give the same total, split differently: macros 38.4 mW in the errors run against 36.5 mW in the workload, combinational 16.6 against 18.3 mW.
