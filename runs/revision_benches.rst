Revision benches: review readings E1-8, E1-9, E2-3 and E2-12
============================================================

The bench of a revision is the base bench with the revision's bench patch (eco/eco1/bench.patch, eco/eco2/bench.patch) applied after the revision's own patch.
Four findings of the revision readings in the design review had no check.
Each now has one in the bench of its revision, and each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 8 8 14 40 30

   * - finding
     - revision
     - run
     - stimulus
     - outcome checked
   * - E1-8
     - eco1
     - mailbox
     - A message frame whose first window word carries the mark on ring A alone. Group 8 (control words 20 to 23) fails on both rings, and group 7 has one correction on ring B in the first trial and on ring A in the second.
     - MBX_EVENTS reads 0x00010000 after both trials, and the receive mailbox stays empty
   * - E1-9
     - eco1
     - alone
     - Ring B alone loses lock at the sync after a frame whose marked window covers control words 241 to 255, so the merge stops after word 249 of the window.
     - the lost half of MBX_EVENTS reads 1, the mailbox stays empty, and MBX_FRAME and the received half are unchanged
   * - E2-3
     - eco2
     - errors
     - Reads of UNCORRECTABLE_FLAGS and UNCORRECTABLE_A launched so that they act in the cycle in which a failed group of ring A is counted.
     - the read returns the value before the group, and the next read the value after it
   * - E2-12
     - eco2
     - register file unit bench
     - CORRECTED_A, CORRECTED_B, UNCORRECTABLE_A and UNCORRECTABLE_B forced near 2^32 - 1 and counted over it by group status pulses.
     - the values at the top, after the wrap and after later counts, and both flags

Mark of the ring taken (E1-8)
-----------------------------

Under eco1 a group that failed on both rings is taken from the ring of the last choice, and the mark is read from the word taken (Interface, Merge rule of revision eco1).
The bench clears the mark of ring B's copy of the message and fails group 8 on both rings with two lanes of six errors each, since one such lane is now and then miscorrected.
One correction in group 7 on ring B leaves the last choice on ring A, so the window is counted as lost.
One correction on ring A leaves it on ring B, whose mark is clear, so nothing is counted.
The bench requires from its own decoder that groups 7 and 8 decoded as planned and that the marks differ, and the stream check at loc_out sees which ring each of the two groups was taken from.
Before the trials the mailbox is released and MBX_EVENTS is cleared, so the trials are judged on their own.

Merge stop inside a window (E1-9)
---------------------------------

Run ``alone`` already stopped the merge inside a marked window and checked that nothing was captured.
It left the lost half of MBX_EVENTS unread, because the specification then named only a full mailbox and failed groups.
The Interface now counts a window in which the merge stops as lost (Interface, Mailbox), and the eco1 bench reads that half.

Read in the cycle of an event (E2-3)
------------------------------------

Run ``errors`` of eco2 sweeps clearing writes across failed groups of ring A.
Counter clears bound tau, the time from the group's last word to the pclk rise ahead of the access, to a span that is proved to fall in the cycle of the count.
The sweep now also issues reads at a pclk rise in that span, after clearing UNCORRECTABLE_A and ring A's flag.
A read passes the APB crossing after the same delay as a write, since both take the same request, synchronizer and access cycle.
The read therefore acts in the cycle of the count, and it must return flags 0x2 (ring B's flag stays set) or a count of zero.
The next read must return 0x3 or the failed lanes of the group.
The sweep runs over six frames in place of four, and the run fails unless at least one flag read and one counter read fall in the span.
Run ``test=errors seed=2`` in the four-state simulator reports::

  flag sweep: 17 counter, 29 flag and 8 read trials, count between 637.03 and 637.83 ns, 5 flag and 7 counter clears and 4 flag and 4 counter reads in its cycle

Over seeds 1 to 30 each kind of read fell in the span three or four times, and in Verilator the span lies 20 ns later (657.03 to 657.83 ns for seed 2).
The Interface leaves the access cycle unseen at the ports, so the check rests on the equal delay of reads and writes.

Counter wrap (E2-12)
--------------------

The Register file states that the WC counters count up and wrap, so the four 32-bit ring counters wrap modulo 2^32.
A flag is set by every failed group that the ring counters take, whatever the count, so a group that wraps UNCORRECTABLE_A to zero still sets ring A's flag.
Counting to 2^32 cannot be simulated, so the counters are preloaded with a force that is released at once, and a variable keeps a released value until its next assignment.
The top-level bench cannot do this, because the design check of sign-off forbids a bench to reach inside the design, and the gate-level runs of the same bench have no such hierarchy.
The check is therefore placed in the register file unit bench of eco2, which drives the group status at the ports of register_file.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - step
     - counters
     - flags
   * - preload
     - 0xFFFFFFF0, 0xFFFFFFFE on ring A, 0xFFFFFFFB, 0xFFFFFFFC on ring B
     - 0x0
   * - ring A group, 15 corrected, 1 failed
     - 0xFFFFFFFF and 0xFFFFFFFF
     - 0x1
   * - ring A group, 1 corrected, 1 failed, after a flag clear
     - 0 and 0
     - 0x1
   * - ring A group, 16 corrected, 4 failed
     - 16 and 4
     - 0x1
   * - ring B group, 16 corrected, 4 failed, after a flag clear
     - 0xB and 0
     - 0x2
   * - CORRECTED_B forced to 0xFFFFFFFF, ring B group, 3 corrected, none failed, after a flag clear
     - 2 and 0, ring A unchanged
     - 0x0

The unit bench passed in Verilator with seeds 1 to 8.
In the four-state simulator the new checks passed, while the bench's APB monitor reports four failures ("pready outside an access phase") with and without this change.
Its script runs it in Verilator, where they do not occur.

Seen to fail
------------

Each bad input was a scratch copy of the revision's RTL with a fault, or of its bench with a wrong setting, run with the run's seed of design.json (the unit bench with seed 1).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - check
     - bad input
     - first line
   * - E1-8, last choice A
     - merge_select takes ring B when both groups failed, as the base rule does
     - ``MBX_EVENTS after a window failed on both rings, marked on A, last choice A reads 00000000, expected 00010000``
   * - E1-8, last choice B
     - merge_select takes ring A when both groups failed
     - ``MBX_EVENTS after a window failed on both rings, marked on A, last choice B reads 00020000, expected 00010000``
   * - E1-8, setup
     - bench leaves ring B's mark set, or plans two corrections in group 7
     - ``check did not run: mark set on ring A alone``, ``check did not run: group 7 decoded with one correction on ring B and group 8 failed on both rings``
   * - E1-9
     - mailbox_rx stops a capture on a merge stop without counting it lost
     - ``MBX_EVENTS lost count after the merge stopped inside the window reads 00000000, expected 00010000 under mask ffff0000``
   * - E2-3, flags
     - regs_bank reads UNCORRECTABLE_FLAGS with the set of the same cycle ORed in
     - ``UNCORRECTABLE_FLAGS read at 643.43 ns, in or before the cycle of the failed group, returned the value after it``
   * - E2-3, counter
     - regs_bank reads UNCORRECTABLE_A with the count of the same cycle added
     - ``UNCORRECTABLE_A read at 644.23 ns, in or before the cycle of the failed group, returned the value after it``
   * - E2-3, next read
     - bench expects one failed lane more after the read
     - ``UNCORRECTABLE_A reads 00000001 in the read after one at 644.23 ns, expected 00000002``
   * - E2-3, reach
     - bench never issues a read trial
     - ``check did not run: flag reads in the cycle of a failed group``
   * - E2-12, values
     - regs_counters saturates the four ring counters at 0xFFFFFFFF
     - ``FAIL CORRECTED_A wraps to zero: 0040 reads ffffffff, expected 00000000``
   * - E2-12, flag
     - ring A's flag is set only when the counter's new value is nonzero
     - ``FAIL ring A's flag set by the group that wrapped its counter to zero: 0030 reads 00000000, expected 00000001``
   * - E2-12, preload
     - bench forces UNCORRECTABLE_A to 0xFFFFFF00
     - ``FAIL UNCORRECTABLE_A preloaded: 0048 reads ffffff00, expected fffffffe``

Seeds 1 to 30
-------------

Every run of design.json of each revision was run in the four-state simulator with seeds 1 to 30, four at a time, 690 runs in all.
A run took 6 to 34 s of wall time.
In the first pass the E1-8 trials of eco1 also failed at mailbox seeds 9, 10 and 30, behind the full mailbox that the base steps left.
The trials now release the mailbox and clear MBX_EVENTS first, and run ``mailbox`` of eco1 was run again over the 30 seeds, which the table gives.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - run
     - eco1 fails
     - eco2 fails
     - first MISMATCH
   * - errors
     - 13
     - 13
     - ``check did not run: group 0 lane 0 failed on ring A with its header hit``
   * - mailbox
     - 9, 10, 30
     - 9, 10, 30
     - ``STATUS receive mailbox empty after the first window group failed on both rings reads 000000ff, expected 00000000 under mask 00000080`` (seeds 9 and 30), ``STATUS receive mailbox empty after a window failed on both rings reads 000000ff`` (seed 10)
   * - skew
     - 14
     - 6, 7, 14, 16, 20, 22, 26, 28
     - seed 14: ``ring A tx frame 0105 word 608 (payload 592): seen 05e2701d, forwarded would be 6b266c7f, idle would be 6b266c7f``, the others: ``loc_out streams could not be matched to merged frames``
   * - poison
     - 14
     - 14
     - ``ring A tx frame 6005 word 608 (payload 592): seen 05e2701d, forwarded would be 6b266c7f, idle would be 6b266c7f``
   * - merge_rule
     - 14
     - (no such run)
     - ``ring A tx frame 3a05 word 608 (payload 592): seen 05e2701d, forwarded would be 6b266c7f, idle would be 6b266c7f``
   * - workload, ringloss, table, local, resets, rejoin, alone
     - none
     - none
     -

Every failure lies in the base bench, and none comes from a check of this change.
The base bench on the base RTL fails the same way with skew seeds 6 and 16, errors seed 13, poison seed 14 and mailbox seeds 9, 10 and 30, which were run to compare.
Seed 14 fails at cycle 10,566 of every run that starts with equal ring timing, in added audio slots of the sixth frame after power-up.
eco1 passes the other skew seeds because its bench patch already waits longer for the stream check.
The mailbox seeds fail in steps of the base run, on the base bench too, because a single lane of five or six errors in its parity is now and then miscorrected.
With seed 9 the trace shows ``rx A frame 90 group 8 lane 0 corrected 4``, so that window decoded on ring A and was captured.
Two such lanes per ring, as the eco1 bench gives its own failed groups, would make those steps hold.

The lock, design and bench checks of sign-off passed for both revisions (runs so1 and so2), with every run in Verilator.
Their runs took 30.8 s (eco1) and 21.6 s (eco2) of processor time in all, within the 40 s aimed at.

Not checked
-----------

* The E2-3 reads rest on a read passing the APB crossing after the same delay as a write, which the bench takes from the RTL's crossing, not from the ports.
* E2-12 is checked at the ports of register_file, not at the top-level ports.
* The base faults of seeds 9, 10, 13, 14, 30 and of the eco2 skew seeds were not fixed here.
