Third whole sign-off: SIGNOFF PASS
==================================

Run ``signoff-full3`` judged the routed base layout with the configuration, RTL and bench of commit e1ab3a7 on 14 cores in 45 minutes, and ended in SIGNOFF PASS: 31 checks passed, and frozen, levels and faults had nothing to judge.
The verdicts are in ``reports/signoff_full3_verdicts.txt``.

It differs from ``signoff-full2`` only in the bench, which now also takes a ring out of lock with syncs three bits off, and in comparing the figures with runs/signoff.csv (record, 18 of 18 within 2%).
The figures are those of signoff-full2: setup +0.968 ns and hold +0.015 ns worst, 0.143% static drop, 95.1 mW, frame interval 2,400 and hop latency 310 cycles.

The layout was built before the outline figure was written into the layout setup at RTL freeze.
The committed flow was run again afterwards and gave the same DEF, line for line apart from its header.
