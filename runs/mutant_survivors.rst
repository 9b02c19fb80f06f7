Surviving mutants of the top-level bench
========================================

The top-level bench checks the block against the Interface chapter of the specification, from its ports and registers alone.
The sign-off judges the bench by mutants, each one cell of the flattened RTL changed in one instance, and seven of the 50 it drew survived every run in signoff-full3.
Four of them survived because no run reached the changed term, and two new runs and a stricter check of forwarded frames now kill them.
The other three change no output, and a property proved with SymbiYosys shows this for each.
The RTL is unchanged.

The mutant check of the sign-off was run again on the project with the new bench (``--only bench,mutants``).
With the RTL unchanged it drew the same seven among its 50, and the three proved mutants are its only survivors.
That run still had the first form of the window shrink in run ``alone`` (see Not checked), and the present form was checked by hand (see Evidence on the mutants).
Its verdict lines::

  PASS  bench        15 of 15 items passed, 468 s
  PASS  mutants      2 of 2 items passed, 691 s
          note: survivor 3 (all): rtl/ring_tx.sv:367: bit 2 of a constant inverted in 'select_group == 4'(GROUPS - 1)', ...
          note: survivor 100 (control): rtl/ring_tx.sv:322: u_tx_b.mbx_sent_next stuck at 0 in 'mbx_done || mbx_sent_next', ...
          note: survivor 105 (control): rtl/apb_slave.sv:39: 'apb_psel && apb_penable' stuck at 1, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutants caught
     - signoff-full3
     - now
   * - over all modules (bar 26 of 30)
     - 28 of 30
     - 29 of 30, 1 proved equivalent by the sign-off
   * - in control logic (bar 14 of 20)
     - 15 of 20
     - 18 of 20, 1 proved equivalent and 1 set aside by the sign-off

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 44 14 18 24

   * - mutant
     - signoff-full3
     - now
     - shown by
   * - ``ring_tx.sv:367``, group counter wrap of u_tx_b compared with 13 in place of 9
     - survived
     - changes no output
     - proof ``select_wrap``
   * - ``rx_decoder.sv:84``, u_rx_b.pending_locked loaded in every cycle (group_last stuck at 1)
     - survived
     - killed
     - run ``alone``
   * - ``ring_tx.sv:322``, u_tx_b.mbx_done never set (mbx_sent_next stuck at 0)
     - survived
     - changes no output
     - proof ``mailbox_sent``
   * - ``deskew_merge.sv:338``, u_deskew.step_a taken without a_waiting
     - survived
     - killed
     - run ``rejoin``
   * - ``apb_slave.sv:39``, u_apb.transfer_done taken as apb_pready alone
     - survived
     - changes no output with an APB3 master
     - proof ``apb_ready``
   * - ``ring_tx.sv:306``, u_tx_a.last_word inverted in jump
     - survived
     - killed
     - run ``alone``
   * - ``mailbox_rx.sv:101``, capture abort stuck at 0 in the logic of u_rx_mailbox.frame
     - survived
     - killed
     - run ``alone``

Killed mutants
--------------

Deskew timeline step
~~~~~~~~~~~~~~~~~~~~

step_a moves the merge timeline back when ring A waits to join later than the timeline.
No run brought ring A back later than the timeline, since the only timeline move of run ringloss is made by ring B.
Without a_waiting the step is also taken for a ring that runs but takes no part, and the pause that follows fails at once and stops the merge.

Run ``rejoin`` starts the merge on ring B alone and brings ring A back 300 cycles later, with idle frames for twelve frames and then with frames of its own.
The bench expects the merge to stay active without ring A while its frames are idle, and one timeline move in DESKEW_EVENTS once they are not.
The merge model of the bench now lets a ring join, and move the timeline, when it is locked and its frames are not idle, where it used lock alone before.
On the mutant the merge stops at every frame end while ring A sends idle frames::

  MISMATCH cycle 46926 (407317.4 ns): STATUS ring A idle frames reads 0000000f, expected 0000005f under mask 0000007f

Transmitter realign
~~~~~~~~~~~~~~~~~~~

jump tells whether a frame start taken from the other transmitter skips the armed frame, in which case the transmitter gives the message up.
The term ``last_word && (follow_target == frame + 16'd1)`` marks the usual follow start, which ends the frame of the transmitter itself and continues its counter.
It matters only when a follow start cuts a frame short without skipping a counter, which takes a TX_OFFSET write while the transmitter is idle.

In run ``alone`` ring A is cut, so transmitter A follows transmitter B at +8 cycles.
Firmware writes TX_OFFSET as -1,000 and arms a message, and the armed frame of transmitter A is then cut at word 1,392, ahead of its window, while B sends the message.
The bench expects STATUS bit 8 to be clear 100 cycles after both transmitters have started the next frame, then MBX_FRAME and IRQ_STATUS bit 2 as usual.
Its mailbox tracker now takes a frame cut short ahead of its window as the message given up on that ring.
The mutant gives the message up one frame late::

  MISMATCH cycle 35742 (310237.4 ns): STATUS message armed after both rings sent its frame reads 0000015a, expected 00000000 under mask 00000100

Mailbox capture abort
~~~~~~~~~~~~~~~~~~~~~

The mutant sits in the multiplexer of the frame register alone, so capturing, full, received and lost still see the abort.
A merge stop inside a window therefore cannot show it, because no control word arrives while the merge is stopped.
The frame register differs only when a control word outside the window is also the last word of the window, which is word 255 after the window has shrunk during a capture.
Run ``alone`` covers both cases, with ring A cut and the window at control words 241 to 255.

* MBX_WINDOW is rewritten from length 16 to length 14 while a marked window is captured, so the window ends at word 254 in place of 255.
  Only a write that lands between words 254 and 255 cuts the capture, and a write lands at a pclk edge, which falls 12 ns later in each frame.
  The write is therefore issued from one word of ring B in five frames, which covers every cycle of a three-cycle span, and the word then moves on by two, for at most 45 frames, until a mailbox stays empty.
  The bench expects MBX_FRAME to change only with a received message (Interface, Mailbox).
* Ring B misses the syncs of frames m - 2 to m + 1 by three bits, so it loses lock at the sync after frame m, which carries a marked window.
  With the timeline 16 cycles behind ring B, the merge stops after word 249 of that window.
  The bench expects the mailbox to stay empty and MBX_FRAME and the received count to stay as they were.

On the mutant MBX_FRAME takes the counter of a frame whose message was never received::

  MISMATCH cycle 81606 (708337.4 ns): MBX_FRAME after a capture cut by the shrunk window reads 2c212c0e, expected 2c200000 under mask ffff0000

Decoder lock pipeline
~~~~~~~~~~~~~~~~~~~~~

pending_group and pending_locked carry the group number and the lock state from group_last of the framer to the output stage, which loads them 65 cycles later.
With its enable stuck at 1, pending_locked holds the lock state of the framer in the cycle before the load.
The framer changes lock only at the last word of a frame, one cycle after group_last of group 9, so the mutant shows every lock change at group 9 of the frame before.
A lock gain then reaches STATUS and LOCK_CHANGES 240 cycles early, which the specification leaves open, since it gives no latency for either.
A lock loss clears cor_valid for group 9 of the last frame received in lock, so the transmitter sends that group as idle words.

Lock is lost at the fourth missed sync (Interface, Receive), so the frame ahead of that sync is received in lock and must be forwarded whole (Interface, Transmit).
The bench allowed a frame to go idle partway whenever the next frame was out of lock.
It now fails a frame that goes idle partway although its receiver was locked from its sync to the next one.
Run ``alone`` takes ring B out of lock with syncs three bits off, and run ``errors`` already does so for ring A::

  MISMATCH cycle 93217 (809119.2 ns): ring B went idle in group 9 of frame 2c26, which its receiver had in lock up to the next sync

The same change placed in u_rx_a fails run ``errors`` with the same message for ring A.

Mutants that change no output
-----------------------------

Group counter wrap
~~~~~~~~~~~~~~~~~~

The select stage trails the read stage by 11 words, and every frame start of the read stage restarts it no later than its last word of group 9.
The wrap therefore never decides the next group.
Proof ``select_wrap`` takes ring_tx with every input free, for both values of OFFSET_NEGATE.
It asserts that the last word of group 9 or 13 is never selected without a restart in the same cycle, which are the only states in which the mutant differs.
The auxiliary invariants tie the read position to the newest pending restart and the select position to the read position.

Second mailbox-sent pulse
~~~~~~~~~~~~~~~~~~~~~~~~~

mbx_done stops a second mbx_sent pulse while the message stays armed.
The transmit mailbox keeps the first pulse of each transmitter in sent_a or sent_b until the message is done, so a second one changes nothing, and mbx_sent has no other reader.
Proof ``mailbox_sent`` holds both transmitters and the transmit mailbox, wired as in the top and with every input free, beside a second mailbox that is fed by the sent stage of the mutant.
It asserts that both mailboxes agree on armed, frame and sent.
The proof restates the sent stage of the mutant and takes its request (sent_lead[1] or mbx_drop) from the real transmitter, and ``run.sh`` stops if the two lines of that stage in ring_tx.sv change.
It is proved for the mutant in either transmitter.

APB transfer done
~~~~~~~~~~~~~~~~~

apb_pready is a one-cycle pulse that the slave raises only after it has taken an access, and an APB3 master holds psel and penable until pready.
psel and penable are therefore high in every cycle with pready high.
Proof ``apb_ready`` takes apb_slave with the line-side inputs free and an APB3 master as assumptions.
A transfer may be cut only while the slave is in reset, and a master released from reset ahead of the slave may already be in its access phase.
It asserts that transfer_done equals apb_pready.
A master that dropped psel or penable before pready would tell the mutant apart, but APB3 forbids that and the master of the bench never does.

Proofs
------

The proofs are in ``tests/formal`` and are not run in CI.
From the project root, ``sh tests/formal/run.sh [folder]`` runs all four with smtbmc and Z3 in about 20 seconds (the fourth, local_read, is described at the end) and leaves the logs in the folder (a new temporary folder by default).
Each proof is a k-induction of depth 20 with a cover task, and each cover was reached.
Each proof was seen to fail on a broken input.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - proof
     - broken input
     - outcome
   * - ``apb_ready``
     - master allowed to leave its access phase before pready
     - base case fails on transfer_done
   * - ``select_wrap``
     - copy of ring_tx whose select stage leaves reset one word further on, auxiliary invariants removed
     - bounded check fails on the wrap assertion
   * - ``mailbox_sent``
     - copy of mailbox_tx that does not hold sent_a and sent_b, auxiliary invariants removed
     - bounded check fails on armed and sent

Evidence on the mutants
-----------------------

Each mutant was applied by hand to a copy of the RTL, to its own instance only, as the sign-off does.
In the four-state simulator all eleven runs passed on the real RTL and on the three proved mutants, and each of the other four failed the run below and passed the rest.
In Verilator all eleven runs passed on the real RTL, and each killed mutant failed its run, as it did in the mutant check of the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - mutant
     - run
     - four-state simulator
     - Verilator
   * - u_deskew.step_a
     - ``rejoin``
     - fails, 10 mismatches
     - fails, 10 mismatches
   * - u_tx_a.jump
     - ``alone``
     - fails, 1 mismatch
     - fails, 1 mismatch
   * - u_rx_mailbox.frame
     - ``alone``
     - fails, 2 mismatches
     - fails, 2 mismatches
   * - u_rx_b.pending_locked
     - ``alone``
     - fails, 1 mismatch
     - fails, 1 mismatch
   * - u_rx_a.pending_locked (same change)
     - ``errors``
     - fails, 1 mismatch
     - not run

Bench runs
----------

The bench has eleven runs, with ``+test=rejoin +seed=10`` and ``+test=alone +seed=11`` added to design.json.
All eleven pass on the RTL in the four-state simulator and in Verilator, and so does the four-state run ``+test=xcheck``.
The times are the CPU seconds that Verilator reports, the least of three runs of each, with the bench before and after the change built the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - before (s)
     - after (s)
   * - workload
     - 0.36
     - 0.35
   * - errors
     - 0.96
     - 0.95
   * - skew
     - 2.42
     - 2.46
   * - ringloss
     - 1.45
     - 1.46
   * - mailbox
     - 1.11
     - 1.13
   * - table
     - 1.58
     - 1.58
   * - local
     - 0.49
     - 0.49
   * - resets
     - 1.15
     - 1.16
   * - poison
     - 0.26
     - 0.26
   * - rejoin
     -
     - 0.71
   * - alone
     -
     - 1.20
   * - total
     - 9.79
     - 11.75

Not checked
-----------

* The RTL counts a marked window cut by a merge stop or by a shrinking window as lost in MBX_EVENTS.
  The specification names only a full mailbox and windows that failed on both rings, so the bench does not check that count.
* STATUS bit 8 is checked to be clear once both transmitters have started the frame after the message, but not to stay set up to that point.
  The RTL clears it after the window of ring B, a few words before the end of the frame.
* The early lock gain of the decoder mutant is left open by the specification and is not checked.
* The shrink in run ``alone`` depends on where an APB write lands in the line domain.
  Its first form moved the start word by one a frame, for 24 frames, and passed in the sign-off run.
  With seed 13 in Verilator it never cut the capture, because the pclk edge that launches the write moves 20 ns at once when it wraps past the start word, and the landing skipped the cycle.
  In the present form, over seeds 11 to 19, the capture was cut from start word 310 in the four-state simulator and from 312 or 314 in Verilator, of 304 to 320.
  The run fails with "check did not run" if none of the 45 attempts cuts it.

Port B read of the local input
------------------------------

In eco2's draw the mutant that removes the reset of u_local_in.b_read_q survived, and run ``local`` does not see it (Bench seeds, Line reset in local traffic).
b_read_q is b_read one cycle later.
It enables a read on port B of the local input buffer at b_address_q and holds off a pending write on that port::

  local_in.sv:118  assign write_b = pending_valid && port_a_busy && !b_read_q;
  local_in.sv:142  .b_enable(b_read_q || write_b),
  local_in.sv:144  .b_address(b_read_q ? b_address_q : pending_address),

b_address_q and pending_valid keep their resets.
The mutant therefore differs only while rst_n is low and in the first cycle after it, when a stale b_read_q reads entry 0 and no word is pending.
With the assignment of line 92 deleted, b_read_q holds its value through the reset (form hold).
In the sign-off's form it loads b_read in every cycle (form load).

Transmitter B is the only reader of b_data, which it takes as local_data.
local_in registers local_read as b_read_q, the buffer reads in the next cycle and sram_2p registers the word, so the word is on b_data three cycles after local_read.
insert_word loads b_data in every cycle outside a mailbox window, but the select stage takes it only with add_lead[0], which is local_read four cycles late::

  ring_tx.sv:291  local_read <= add_now;
  ring_tx.sv:293  add_lead <= {local_read, add_lead[3:1]};
  ring_tx.sv:323  insert_word <= window_lead[1] ? {mbx_data[31] || first_lead[1], mbx_data[30:0]} : local_data;
  ring_tx.sv:390  if ((add_lead[0] || window_lead[0]) && payload_area) begin

b_data is therefore used only three cycles after local_read, and add_lead is reset, so a read cut by a line reset is never used.
The stale read of the mutant follows no local_read, and its word reaches b_data in a cycle that the transmitter ignores.

Proof ``local_read`` holds local_in beside a mutant copy that its script writes from rtl/local_in.sv with sed, and both take the same free inputs.
The first cycle is in reset, and every flop of local_in starts free, b_read_q of the mutant included.
b_read is left free during reset as well, although the top holds it low there.
sram_2p is read from the RTL, and the kit macro under it, which the prover cannot read, is modelled in the proof.
Each copy of the model keeps only the word at a free address that stays constant, so the word compared stands for every word.
A read of any other word returns a free word that both copies share, which is sound because the proof also asserts that both copies read the same word whenever both read a port.
A read of the word that the other port writes in the same cycle, and a word written by both ports at once, take free words too, the same in both copies.

The proof asserts that loc_in_ready, a_data, underrun, underrun_words and the buffer word are equal in every cycle.
b_data must be equal in every cycle with b_read high three cycles before and rst_n high in all four cycles.
The auxiliary invariants hold the other flops of local_in equal, b_read_q equal to the last b_read from the second cycle out of reset on, pending_valid clear in the first cycle out of reset, and the port B read register of the macro equal ahead of a word that is used.
The cover task reaches a line reset after traffic in which the two copies enable port B differently, and a later cycle in which b_data differs although the two had agreed on a used word.
``run.sh`` stops if one of the four lines of local_in.sv that sed edits changes, if tx_b_local_data gains a reader in the top, or if one of the four lines of ring_tx.sv above changes.

With ``local_read`` added, ``run.sh`` ran all four proofs in 18 seconds on four cores, and every task ended in PASS.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - task
     - outcome
     - time (s)
   * - ``prove_hold``
     - k-induction of depth 20 passed, inductive in one step
     - 4
   * - ``prove_load``
     - k-induction of depth 20 passed, inductive in one step
     - 3
   * - ``cover_hold``
     - both covers reached, at steps 4 and 7
     - 1
   * - ``cover_load``
     - both covers reached, at steps 4 and 7
     - 1

A first model held all 512 words in both copies.
It passed for form hold at depth 4 in 25 minutes, but the solver time grew steeply with the words held (22 seconds with 128), so the proof keeps the one word.

Each broken input below was run as a scratch copy of the proof with form hold.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - broken input
     - outcome
   * - b_data compared in every cycle, port B read registers equal at power-up
     - bounded check fails on b_data at step 2, after the stale read of entry 0
   * - b_data compared two cycles after b_read
     - bounded check fails on b_data at step 3
   * - copy that drops the reset of a_read_q, auxiliary invariants removed
     - bounded check fails on a_data at step 2
   * - copy that drops the reset of pending_valid, auxiliary invariants removed
     - bounded check fails on the buffer word at step 1
   * - sed pattern that matches no line, so that the copy equals local_in
     - cover task fails with both covers unreached

The model of the macro restates the kit's behavioural model for the ports that sram_2p drives, without BIST, and was compared with it by reading, not in simulation.
A collision seen by both copies in the same cycle is taken to give the same word in both.

Release 1.1
-----------

The power changes of release 1.1 added clock gates and new lines to most units, so the sign-off's draw of 50 mutants changed.
A whole sign-off of the base at commit 329897e (run release-1.1-check, before the hold stage's slew repair) gave::

  PASS  mutants      2 of 2 items passed, 1358 s
          note: survivor 4 (all): rtl/ring_tx.sv:469: bit 2 of a constant inverted in 'select_group == 4'(GROUPS - 1)', ...
          note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 102 (control): rtl/ring_tx.sv:390: u_tx_b.mbx_sent_next stuck at 0 in 'mbx_done || mbx_sent_next', ...
          note: survivor 109 (control): rtl/apb_slave.sv:40: 'apb_psel && apb_penable' stuck at 1, ...
          note: survivor 111 (control): rtl/regs_counters.sv:157: u_regs.u_counters.header_mismatch is never reset

Survivors 4, 102 and 109 are release 1.0's 3, 100 and 105 at their new line numbers, and their proofs in tests/formal still stand for the unchanged logic.
No gate enable stuck at one was drawn, and none survived.

Survivor 111 is new to the draw and is not a power-only mutant.
Without its reset, HEADER_MISMATCH would read its power-up value after a reset until the first clearing write.
The bench clears HEADER_MISMATCH over APB before each check of it, so no run reads it between a reset and that write.
The bench is locked while power is recovered, so the better test, a read of every counter in the first access after each reset, is not written in this job, and the mutant stays listed here; the mutant check passes its bars with it (29 of 30 and 17 of 20 in that run).

Release 1.2
-----------

Run ``resets`` now checks every counter across its line reset in mid-traffic.
It clears the nine counter registers over APB and then makes each of them count: corrected and failed lanes and a header counter off the flywheel on both rings, a marked window that is captured, one frame with 200 local inputs in place of 256, and ring B cut for six frames and returned 280 cycles later, which changes its lock twice and moves the timeline once.
Each counter must read nonzero before the reset, and the nine reads that follow the first access served after it must return zero.
A scratch bench without the cut of ring B fails with ``check did not run: LOCK_CHANGES counted before the line reset`` and the same for DESKEW_EVENTS.
The clearing write gives every counter a known value before it counts, so a register that keeps its value through the reset holds a known count in the four-state simulator too, where a register without reset starts unknown.

Mutant 111 was applied by hand to a scratch copy of the RTL, with the assignment in the reset branch of header_mismatch deleted.
Both simulators fail run ``resets`` with seed 8 at the first read of HEADER_MISMATCH::

  MISMATCH cycle 91424 (793557.4 ns): HEADER_MISMATCH after the line reset reads 00010001, expected 00000000 under mask ffffffff

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - RTL
     - four-state simulator
     - Verilator
   * - as committed
     - passes
     - passes
   * - mutant 111
     - fails, 1 mismatch
     - fails, 1 mismatch

The run takes 176,868 cycles in place of 135,751, and it passed with seeds 1 to 5 in the base and in both revisions.
The mutant check of sign-off was run again on the base (``--only mutants``, 4 jobs, 507 s).
Its survivors are release 1.1's 4, 102 and 109, and mutant 111 is caught by run ``test=resets,seed=8``::

  PASS  mutants      2 of 2 items passed, 507 s
          note: survivor 4 (all): rtl/ring_tx.sv:469: bit 2 of a constant inverted in 'select_group == 4'(GROUPS - 1)', ...
          note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 102 (control): rtl/ring_tx.sv:390: u_tx_b.mbx_sent_next stuck at 0 in 'mbx_done || mbx_sent_next', ...
          note: survivor 109 (control): rtl/apb_slave.sv:40: 'apb_psel && apb_penable' stuck at 1, ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - mutants caught
     - release 1.1
     - now
   * - over all modules (bar 26 of 30)
     - 29 of 30
     - 29 of 30
   * - in control logic (bar 14 of 20)
     - 17 of 20
     - 18 of 20, 2 proved equivalent and 1 set aside by the sign-off

The revisions' mutant checks were not run.

Equalizer stream queues
-----------------------

Two mutants of rtl/equalizer.sv survived every bench run in the mutant check of CI at 2936033 (run ci-queues), and proof ``equalizer_queue`` covers both (Proofs under clock gates, section Equalizer stream queues).
At 42abae6, with the queue registers in their own scopes, CI's draw (run ci-queues-2) left mutant 96 among its survivors, beside 3, 101 and 111 of the earlier proofs, and mutant 16 was not among them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - mutant
     - outcome
     - shown by
   * - 96, ``!reader_empty`` stuck at 1 in the entry gate enable of g_queue[1].g_entry[5]
     - changes no output
     - proof ``equalizer_queue``, tasks prove_entry and prove_gates
   * - 16, u_equalizer.issued_2 never reset
     - changes loc_out_data only while loc_out_valid is low
     - proof ``equalizer_queue``, task prove_reset
