Revision benches: review readings E1-1, E1-8, E1-9, E1-11, E2-3 and E2-12
==========================================================================

The bench of a revision is the base bench with the revision's bench patch (eco/eco1/bench.patch, eco/eco2/bench.patch) applied after the revision's own patch.
Six findings of the revision readings in the design review had no check.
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
   * - E1-1
     - eco1
     - mailbox
     - Two senders in one frame, with ring A carrying a second message in the window over control words 20 to 27. Group 8 has two corrections on ring B and group 9 two on ring A.
     - the mailbox holds words 0 to 3 of ring A's message and words 4 to 7 of ring B's, with MBX_FRAME and MBX_EVENTS as for one received message
   * - E1-9
     - eco1
     - alone
     - Ring B alone loses lock at the sync after a frame whose marked window covers control words 241 to 255, so the merge stops after word 249 of the window.
     - the lost half of MBX_EVENTS reads 1, the mailbox stays empty, and MBX_FRAME and the received half are unchanged
   * - E1-11
     - eco1
     - merge_rule
     - Ring B cut to zeros at word 800 of a frame, in group 3, while ring A has one correction in each of groups 3 to 9.
     - the 142 channels dropped from groups 4 to 8 of that frame read zero at loc_out, and STATUS shows ring B out of the merge in the next frame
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

Mailbox under eco1's rule (E1-1)
--------------------------------

The bench predicted the receive mailbox of eco1 with the base rule, taking a window group from ring B only when it failed on ring A.
It now takes each window word from the ring that eco1's rule takes for its group, the same choice that its stream check uses at loc_out, so the mark comes from the ring of the first group and a group counts as failed only on the ring taken.
Where the rule leaves the ring open, because the last choice is not known, both rings must carry the same word with the same failure, or the window is not predicted and the run fails with "check did not run".

The window of run ``mailbox`` lies over groups 8 (control words 20 to 23) and 9 (24 to 27).
In the new trial ring A carries another message than ring B in that frame, as it does at a node between two senders.
Ring B has two corrections in group 8 and ring A two in group 9, so group 8 comes from ring A and group 9 from ring B whatever the last choice.
The bench requires its own prediction to hold ring A's words 0 to 3 and ring B's words 4 to 7, and then reads the mailbox.
The review row keeps firmware to one sender per frame, and the trial checks what the Interface states for two.

Cut to zeros in mid-frame (E1-11)
---------------------------------

Run ``merge_rule`` drops slot 8k + 1 into channel k with no delay, so loc_out shows the ring taken for every group that holds audio.
Ring B is cut to zeros at word 800, in group 3, after it has rejoined the merge.
Its group 3 fails, and its zero groups 4 to 9 decode with no correction, while ring A has one correction in each of groups 3 to 9.
Under eco1 the zero groups win, so the 142 channels dropped from groups 4 to 8 carry zero in the next merge frame.
The bench counts those channels as checked and requires at least 130 of them.
Two frames after the cut STATUS must read 0x30 under mask 0x70, with ring B out of the merge, since its next frame has no sync.
Ring B is then restored and rejoins before the line reset step of the run.

Both trials are placed in existing runs.
eco1's design.json already holds twelve runs, the most that the design check of sign-off allows (``bench/runs: 14 runs (at most 12)`` when two are added).
Run ``mailbox`` grew from 146,357 to 156,288 cycles and run ``merge_rule`` from 118,992 to 147,777.
With seeds 1 to 5 both runs passed, together with every other run of the three benches (170 simulations in the four-state simulator), and each seed counted the 142 zero words.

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
The base rule also fails the earlier stream checks of both runs, so for the E1-1 and E1-11 rows the scratch bench printed every mismatch in place of the first 30.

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
   * - E1-1
     - merge_select with the base rule, in a copy of eco1's RTL
     - ``RX_MAILBOX after a window over groups 8 and 9 from two senders reads 2e49d0ab, expected 1ba48b01`` (words 4 to 7)
   * - E1-1
     - bench that predicts the mailbox with the base rule, on eco1's RTL
     - ``check did not run: words 0 to 3 from ring A's message and 4 to 7 from ring B's``, then the same four words
   * - E1-11, words
     - merge_select with the base rule, in a copy of eco1's RTL
     - ``loc_out frame 3a26 channel 114: seen 409ac5fd, expected 00000000``, then ``check did not run: zero words of ring B's cut frame taken at loc_out``
   * - E1-11, status
     - deskew_ring takes every frame as having its sync, in a copy of eco1's RTL
     - ``STATUS ring B out of the merge in the frame after its cut reads 0000007f, expected 00000030 under mask 00000070``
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
