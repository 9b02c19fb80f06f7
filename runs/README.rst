Runs
====

Each run that decided something has a record beside this file.
Area is the cell area including the SRAM macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC count
     - area (um2)
   * - `first_synthesis <first_synthesis.rst>`_
     - synthesis
     - 0.00 (estimate)
     - 0.00 (estimate)
     - not timed
     - not routed
     - not routed
     - 2,395,117
   * - `early_signoff_via_rule <early_signoff_via_rule.rst>`_
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - `size_parameter <size_parameter.rst>`_
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 2,395,117
   * - `first_full_pass <first_full_pass.rst>`_ (signoff-full1)
     - GDS and whole sign-off
     - +0.968 (slow, func)
     - 0.000
     - +0.015 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,648,239 (955,929 of cells)
   * - `signoff_full2 <signoff_full2.rst>`_ (signoff-full2)
     - whole sign-off, 29 checks pass
     - +0.968 (slow, func)
     - 0.000
     - +0.015 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,648,239 (955,929 of cells)
   * - `signoff_full3 <signoff_full3.rst>`_ (signoff-full3)
     - whole sign-off, SIGNOFF PASS
     - +0.968 (slow, func)
     - 0.000
     - +0.015 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,648,239 (955,929 of cells)
   * - `cell_budget <cell_budget.rst>`_ (scratch run f6, signoff-full4)
     - GDS, whole sign-off of the rebuilt base: 27 checks pass, structure, equiv and rtl fail on the scan_out tie net, record on the setup slack
     - +1.185 (slow, func)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,637,337 (945,027 of cells)
   * - `signoff_full5 <signoff_full5.rst>`_ (signoff-full5)
     - clean checkout, make signoff of the base, SIGNOFF PASS
     - +1.185 (slow, func)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,637,337 (945,027 of cells)
   * - `revisions <revisions.rst>`_ (signoff-eco1)
     - eco1 on the base's database, clean checkout, SIGNOFF PASS
     - +1.185 (slow, func)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 28 cells added, 2 removed
   * - `revisions <revisions.rst>`_ (signoff-eco2)
     - eco2 on the base's database, clean checkout, SIGNOFF PASS
     - +1.185 (slow, func)
     - 0.000
     - +0.053 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 76 cells added, 24 removed
   * - `release_1_0 <release_1_0.rst>`_ (attempt at 22b2577)
     - clean checkout, make signoff, stopped: rebuilt and frozen fail on both revisions (stale frozen-table exceptions)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - `release_1_0 <release_1_0.rst>`_ (attempt at 417a69c)
     - clean checkout, make signoff, stopped: electrical fails on eco2 (fanout 9 of a patched base net)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - `release_1_0 <release_1_0.rst>`_ (attempt at 564fcfd)
     - clean checkout, make signoff, stopped: gatesim fails on base and eco2 (bench state not cleared), eco1's run killed for lack of memory
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - DRC not finished
     - not recorded
   * - `release_1_0 <release_1_0.rst>`_ (release-1.0, base)
     - clean checkout at 0522588, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.911 (slow, func)
     - 0.000
     - +0.034 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,631,618 (939,308 of cells)
   * - `release_1_0 <release_1_0.rst>`_ (release-1.0, eco1)
     - clean checkout at 0522588, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.911 (slow, func)
     - 0.000
     - +0.034 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,631,790 (939,480 of cells); 23 cells added, 2 removed
   * - `release_1_0 <release_1_0.rst>`_ (release-1.0, eco2)
     - clean checkout at 0522588, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.912 (slow, func)
     - 0.000
     - +0.034 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,632,186 (939,876 of cells); 78 cells added, 26 removed
   * - `power_release_1_0 <power_release_1_0.rst>`_ (release-1.0)
     - power record of release 1.0: by class, unit, register group and macro, with load rates
     - +0.911 (slow, func)
     - 0.000
     - +0.034 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,631,618 (939,308 of cells)
   * - `power_steps <power_steps.rst>`_ (power-step-1 to power-step-4)
     - routed base after each power change, sign-off power check alone: 92.95, 85.57, 80.63, 74.36 mW
     - not timed
     - not timed
     - not timed
     - not recorded
     - 0 (router)
     - not recorded
   * - `power_steps <power_steps.rst>`_ (release-1.1-check, 329897e)
     - whole sign-off of the base, stopped after every check but DRC had ended: electrical failed (2 slew, 4 load), fixed in the hold stage
     - +0.421 (flow, slow)
     - 0.000
     - +0.073 (flow, fast)
     - 0
     - 0 (router), LVS clean, DRC not finished
     - not recorded
   * - `clock_tree <clock_tree.rst>`_ (signoff-full5, release-1.0, release 1.1 base)
     - clk_line tree levels, buffers and insertion: 8 levels 1.628 ns, 10 levels 2.015 ns, 10 levels 2.358 ns
     - see the runs
     - see the runs
     - see the runs
     - 0
     - see the runs
     - see the runs
   * - `release_1_1 <release_1_1.rst>`_ (release-1.1, base)
     - clean checkout at 1f4ef88, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.497 (slow, func)
     - 0.000
     - +0.008 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,675,561 (983,251 of cells)
   * - `release_1_1 <release_1_1.rst>`_ (release-1.1, eco1)
     - clean checkout at 1f4ef88, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.497 (slow, func)
     - 0.000
     - +0.008 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,675,726 (983,416 of cells); 22 cells added, 2 removed
   * - `release_1_1 <release_1_1.rst>`_ (release-1.1, eco2)
     - clean checkout at 1f4ef88, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.497 (slow, func)
     - 0.000
     - +0.009 (fast)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,676,138 (983,828 of cells); 76 cells added, 24 removed
   * - `hold_margin <hold_margin.rst>`_ (spare-base-1, 219838b)
     - the spare base in a scratch folder, whole sign-off run; every check passed but record, whose figures moved from release 1.1's
     - +0.583 (slow, func)
     - 0.000
     - +0.070 (fast, shift)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,711,733 (1,019,422 of cells)
   * - `hold_margin <hold_margin.rst>`_ (hold-1.1-setting, 38865ee)
     - the spare base with release 1.1's hold repair, sign-off's power and slack only
     - +0.583 (slow, func)
     - 0.000
     - +0.021 (fast)
     - not read
     - not run
     - not read
   * - `metal_only <metal_only.rst>`_ (eco-held, f82885d)
     - both revisions with the held routing, sign-off's routing, antenna, electrical, slack, parasitics and frozen checks; DRC and LVS stopped unfinished to leave memory to the release run
     - +0.485 (eco1), +0.582 (eco2), slow, func
     - 0.000
     - +0.070 (eco1), +0.067 (eco2), fast, shift
     - 0
     - 0 (router); DRC and LVS in run release-1.2
     - see the release
   * - `release_1_2 <release_1_2.rst>`_ (release-1.2, base)
     - clean checkout at 6aecc9d, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.583 (slow, func)
     - 0.000
     - +0.070 (fast, shift)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,711,733 (1,019,422 of cells, with 2,917 spare and tie cells)
   * - `release_1_2 <release_1_2.rst>`_ (release-1.2, eco1)
     - clean checkout at 6aecc9d, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.485 (slow, func)
     - 0.000
     - +0.070 (fast, shift)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,711,733; no cell added, moved or removed, 23 spares used, 69 nets rerouted
   * - `release_1_2 <release_1_2.rst>`_ (release-1.2, eco2)
     - clean checkout at 6aecc9d, make signoff, SIGNOFF PASS, then signoff run --release
     - +0.582 (slow, func)
     - 0.000
     - +0.067 (fast, shift)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,711,733; no cell added, moved or removed, 97 spares used, 332 nets rerouted
   * - `ci_time <ci_time.rst>`_ (ci-lanes-3, d784442)
     - clean checkout, ``.ci/run`` with its steps in three lanes, 14 passed in 737 s under other runs' load
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - `release_compare <release_compare.rst>`_ (f2d0179)
     - base, eco1 and eco2 rebuilt, GDS and revision figures against release 1.2, prebuilt and rebuilt from 6aecc9d, PASS
     - not timed
     - not timed
     - not timed
     - not measured
     - not run
     - not measured; every layer's XOR with release 1.2 empty
   * - `eco3 <eco3.rst>`_ (eco3-trial, ccac221)
     - eco3 on eco2's final layout, sign-off of every check; only record failed, since the run had no --record
     - +0.118 (slow, func)
     - 0.000
     - +0.067 (fast, shift)
     - 0
     - 0 (router), DRC and LVS clean
     - 2,711,733; no cell added, moved or removed against eco2, 31 spares used, 81 nets rerouted
   * - `eco3 <eco3.rst>`_ (eco3-seeds, ccac221)
     - every bench run of eco3 over seeds 1 to 30, 360 of 360 passed in 1,831 s at 3 simulations at a time
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - `eco3_spare_synthesis <eco3_spare_synthesis.rst>`_ (spare-synth-1.3, 9219c69 with the change)
     - eco3's patch from the spare set's gates on the sources of release 1.3, to the finish stage and sign-off's slack check
     - +0.124 (sign-off), +0.046 (finish stage, slow)
     - 0.000
     - +0.099 (finish stage, fast)
     - not read
     - not run
     - not measured; no cell added, moved or removed against eco2, 31 spares used
   * - `eco3_spare_synthesis <eco3_spare_synthesis.rst>`_ (spare-synth-head, 8729353 with the change)
     - the base, eco2 and eco3 to the finish stage, eco3's patch from the spare set's gates, equivalence passed
     - -1.706 (finish stage, slow)
     - -45.535
     - +0.096 (finish stage, fast)
     - not read
     - not run
     - not measured; 30 spares used
   * - `eco_timing_1_4 <eco_timing_1_4.rst>`_ (ecotime-a5, dd40832)
     - the base, eco1, eco2 and eco3 to the finish stage after the eco stage's buffer choice and timing estimate
     - +0.110, +0.085, +0.066 (finish stage, slow, eco1 to eco3)
     - 0.000
     - +0.093 (finish stage, fast, each)
     - not read
     - not run
     - not measured; no cell added, moved or removed, 35, 111 and 42 spares used
   * - `extraction_ring_inputs <extraction_ring_inputs.rst>`_
     - the base of release 1.2 timed with the flow's and sign-off's parasitics and both read orders
     - not read
     - not read
     - +0.1135 at u_rx_b.rx_port[8] (fast, func)
     - not routed
     - not routed
     - not read
   * - `release_1_3 <release_1_3.rst>`_ (release-1.3, f2f2b2f)
     - clean checkout, make signoff of four levels, SIGNOFF PASS for the base, eco1, eco2 and eco3, then signoff run --release on each
     - +0.118 (eco3, slow, func)
     - 0.000
     - +0.067 (eco2 and eco3, fast, shift)
     - 0
     - 0 (router), DRC and LVS clean on all four
     - 2,711,733 (each level); eco3 against eco2: no cell added, moved or removed, 31 spares used, 81 nets rerouted
   * - `scan_capture <scan_capture.rst>`_ (capture-place, capture-final, capture-scan-mode, a3c7932)
     - placed and final netlist of the base, one capture clock between shifts: 0 registers wrong, 56 of 141 clock gates seen closed and open, 85 proved unable to show a closed state; 48,048 wrong with the gates on scan_mode
     - not read
     - not read
     - not read
     - not read
     - not read
   * - `spare_lattice <spare_lattice.rst>`_ (spares-before, 8729353)
     - the base to GDS, spare and pin checks, then eco1's eco and finish stages; flow timing, no sign-off
     - +0.477 (base), -1.995 (eco1), slow
     - 0.000 (base), -55.634 (eco1)
     - +0.096 (fast)
     - not read
     - 0 (router)
     - 2,705,654 (33,828 of spares)
   * - `spare_lattice <spare_lattice.rst>`_ (spares-after, 417b9f9)
     - the base to GDS, spare and pin checks, then eco1's eco and finish stages; flow timing, no sign-off
     - +0.687 (base), -1.746 (eco1), slow
     - 0.000 (base), -50.328 (eco1)
     - +0.091 (fast)
     - not read
     - 0 (router)
     - 2,729,051 (48,960 of spares)
   * - `spare_lattice <spare_lattice.rst>`_ (release-1.3-tip, 9219c69)
     - the base to GDS and eco1's eco and finish stages, to date eco1's setup miss; flow timing, no sign-off
     - +0.425 (eco1, slow)
     - 0.000
     - +0.099 (eco1, fast)
     - not read
     - 0 (router)
   * - `formal <formal.rst>`_ (formal-clean, 54a0e20)
     - clean clone, make formal on two threads, the five proofs in tests/formal passed in 395 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - `eco_new_base <eco_new_base.rst>`_ (eco-new-base, work tree from 9e27f26 to b376473)
     - the revisions' layouts on the new base, eco stage step by step; flow timing at the finish stage, no sign-off
     - -1.797 to +0.048 (eco1), +0.091 (eco2), -2.125 (eco3), slow
     - -0.041 (eco1 at ea27a0b), -40.460 (eco3)
     - +0.087 to +0.093 (fast)
     - not read
     - 0 (router)
     - not read
   * - `ring_input_hold <ring_input_hold.rst>`_ (release-1.3 read again, dev-base-1 at b376473)
     - the finish stage's hold at the 64 ring input registers against sign-off's: +0.0034 to +0.0075 ns off in release 1.3, -0.0028 to +0.0028 ns now
     - not read
     - not read
     - +0.0986 (worst ring input register, sign-off)
     - not read
     - not read
     - not read
   * - `ci_time <ci_time.rst>`_ (ci-1.4, 3da7899)
     - clean clone, .ci/run with an empty HOME: 16 passed, 0 failed in 11 min 43 s, proofs and scan capture included
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - `base_1_4_signoff <base_1_4_signoff.rst>`_ and `eco_new_base <eco_new_base.rst>`_ (dev-base-1 at b376473, dev-eco2 at 1893b41)
     - whole sign-off of the new base and of eco2 on it: SIGNOFF PASS (30 and 31 passed), 73.52 and 73.57 mW; dev-eco3 unfinished
     - +0.180 (base), +0.169 (eco2)
     - 0.000
     - +0.004 (base, shift, before the scan-input delays), +0.089 (eco2)
     - not read
     - 0 (sign-off drc)
     - not read
   * - `clock_targets_extraction <clock_targets_extraction.rst>`_ (rel14-stopped at 27bbc8d, branch-bound trials on its placement)
     - the clock targets on the flow's corner extraction: PHY port registers spread over 0.630 ns at the slow corner (miss), 0.380 ns with the tree's branches bounded to 1,000 um
     - +0.112 (27bbc8d, finish), +0.732 (1,000 um trial, global route)
     - 0.000
     - +0.092 (27bbc8d, finish)
     - not read
     - 0 (router)
     - not read
   * - `port_faults <port_faults.rst>`_ (repairs-1, rec-base, rec-eco1, rec-eco2, rec-eco3 at e8ca551, rec-base2 at 20be357, equal-repairs)
     - seven port faults repaired, one new layout and the revisions remade on it; whole sign-off of each level with --record: SIGNOFF PASS (30, 31, 31 and 31 passed); outputs differ from release 1.3's in all 48 bench runs, as the repairs must
     - +0.596 (slow, func, every level)
     - 0.000
     - +0.085 (fast, every level)
     - not read
     - 0 (sign-off drc)
     - 2,712,402 (1,020,092 of cells)
   * - `stream_queues_window_group <stream_queues_window_group.rst>`_ (queues-1 at 42abae6, queues-eco1, queues-eco2, queues-eco3)
     - two faults left by the port repairs mended, one new layout and the revisions remade on it; whole sign-off of each level with --record: SIGNOFF PASS (30, 31, 31 and 31 passed)
     - +0.528 (slow, func, every level)
     - 0.000
     - +0.091 (fast, every level)
     - not read
     - 0 (sign-off drc)
     - 2,815,335 (1,123,025 of cells)
   * - `mailbox_last_group <mailbox_last_group.rst>`_ (lastgroup-1 at 60fbf4c)
     - mailbox window in the last codeword group mended, one new layout and the revisions remade on it; one make signoff with --record: SIGNOFF PASS on every level (30, 31, 31 and 31 passed)
     - +0.203 (slow, func, every level)
     - 0.000
     - +0.093 (fast, base)
     - not read
     - 0 (sign-off drc)
     - 2,803,392 (1,111,082 of cells)
