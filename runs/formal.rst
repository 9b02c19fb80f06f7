Proofs under clock gates
========================

The six proofs in ``tests/formal`` show that mutants which the bench cannot kill change no output of their unit.
Each runs in SymbiYosys with smtbmc and Z3 as a k-induction with a cover task, and each cover must be reached.
Since release 1.1 the units hold clock gates, which the proofs read as the latch model in ``tests/formal/clock_gate.sv``.
A gated clock is a derived clock, which sby's single-clock mode refuses, so the four proofs of gated units run in multiclock mode at a depth of 40 solver steps.
framer_sync checks the framer, which has no gate, and stays in single-clock mode.

``make formal`` runs ``tests/formal/run.sh build/formal``, and CI runs it as the last step of the flow lane.
The runner calls sby once for each task, at ``THREADS`` jobs, under a limit of ``PROOF_TIMEOUT`` seconds (1200 by default).
A prove task runs its base case and its induction side by side, so the proofs take two threads at most.
The runner stops before any proof when sby, yosys, yosys-smtbmc or z3 is missing, and a task that fails, ends in an error or runs out of time fails the target.
sby, yosys, yosys-smtbmc and Yices come with the machine in ``/usr/local/bin``, and Z3 is Debian's z3 package, which ``.ci/run`` now installs.

Results
-------

Run formal-before is the runner of this change on the proofs of commit 8729353.
Run formal-clean is ``make formal THREADS=2`` in a fresh clone of commit 54a0e20, with an empty HOME and ``TERM=dumb``, at a load average of about 2.
Times are wall seconds of each sby call.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - proof, task
     - formal-before (8729353)
     - formal-clean (54a0e20)
   * - apb_ready prove
     - base case fails on transfer_done at step 7, 1 s
     - passes, inductive in 2 steps, 1 s
   * - apb_ready cover
     - both covers reached, 1 s
     - both covers reached, at steps 7 and 15, 1 s
   * - select_wrap prove_b, prove_a
     - pass, 50 and 59 s
     - pass, 64 and 64 s
   * - select_wrap cover_b
     - reached, 16 s
     - reached at step 23, 10 s
   * - mailbox_sent prove_b, prove_a
     - pass, 100 and 91 s
     - pass, 105 and 99 s
   * - mailbox_sent cover_b
     - reached, 1 s
     - reached at step 5, 2 s
   * - local_read prove_hold, prove_load
     - base case fails on a_data at step 1, 1 s each
     - pass, inductive in 3 steps, 20 and 22 s
   * - local_read cover_hold, cover_load
     - both covers reached, 1 and 2 s
     - both covers reached, at steps 11 and 17, 3 s each
   * - framer_sync prove, cover
     - pass, 1 s each
     - pass, 1 and 0 s
   * - whole run
     - 327 s, 3 tasks failed
     - 395 s, every task passed

The lines of formal-before that fail::

  apb_ready_prove] summary:   failed assertion apb_ready_check._witness_.check_173 at apb_ready.sv:82.5-82.48 step 7
  local_read_prove_hold] summary:   failed assertion local_read_check._witness_.check_534 at local_read.sv:226.5-226.43 step 1
  local_read_prove_load] summary:   failed assertion local_read_check._witness_.check_535 at local_read.sv:226.5-226.43 step 1

and the same tasks in formal-clean::

  apb_ready_prove] summary: successful proof by k-induction.
  local_read_prove_hold] summary: successful proof by k-induction.
  local_read_prove_load] summary: successful proof by k-induction.

select_wrap and mailbox_sent spend nearly all their time in the base case, since their induction ends within a second.

Cause
-----

No assertion of either proof was wrong.
Their environments were written for the single-clock flow and did not carry over to multiclock mode, where the clock is a free input and every register samples its inputs in the step before its clock edge.

In apb_ready the rules of the APB3 master stood in ``always_ff @(posedge pclk)``.
In multiclock mode a clocked assumption is sampled like a register, so it bound only the step before each edge, while the assertions are checked in every step.
In the step in which pclk rose after a setup phase, psel could fall, and transfer_done differed from apb_pready at step 7.
The single-clock flow had applied the same assumption in the cycle it names.

In local_read the read-data registers of sram_2p load through a gate whose enable (read_q) has no reset.
The proof assumed that both copies power up with the same buffer contents and read data, but not with the same read_q, so at the first edge only one copy loaded a_data.

Two more faults showed once those were mended.
A clock left as a free input can stall, so an induction trace can hold one unreachable state over all 40 steps, and the induction of both proofs failed that way.
local_read took rst_n as a free input, which on a regular clock may rise between two edges and fall again at the next, and then the check's own reset history, sampled at the edges, missed a reset that had cleared b_read_q in one copy.
The top never does this, since its line reset comes from reset_sync, which releases only at a clock edge.

The open scan_en port of each unit (scan_mode before commit 8729353) became a free input of its own in each copy.
In local_read a free scan_en opens the read gate of one copy alone, and a_data then differs at step 1.
In apb_ready it changes nothing, because the gated registers keep their own enables.

Fix
---

``tests/formal/clock_source.v`` makes a clock that toggles in every solver step, from a register on the solver's global clock.
It is written in Verilog because only the Verilog reader takes the ``gclk`` attribute.
Every register of the two units is on that one clock, so the number of steps between edges does not change what the unit does.
The inputs stay free in every step, so each half cycle can show its own input values, which covers everything that the single-clock proofs covered.
In the first step the clock is low, so each latch takes its enable before the first edge and its power-up value reaches no register.

apb_ready takes pclk from the clock source, states the master's rules in ``always_comb``, so that they bind in every step, and ties scan_en low.
The rules themselves are unchanged.

local_read takes clk from the clock source and rst_n from rtl/reset_sync.sv with scan_mode low, as the top builds line_rst_n from rst_line_n.
The pin's reset is asserted at any step and released through the synchronizer's two stages.
Both copies tie scan_en low, and the power-up assumption now includes read_q of port A, which gates a_data.
Port B's read_q stays free, as b_data was already compared only where it is used.

Each change was taken out alone in a scratch copy of the fixed proof.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change taken out
     - outcome
   * - apb_ready, master's rules clocked again
     - base case fails at step 7, on the invariant that the slave waits only in an access phase
   * - apb_ready, free clock
     - base case passes, induction fails on transfer_done
   * - apb_ready, scan_en open
     - passes
   * - local_read, scan_en open
     - base case fails on a_data at step 1
   * - local_read, read_q of port A free at power-up
     - base case fails on a_data at step 1
   * - local_read, free clock
     - base case passes after 118 s, induction fails on a_data
   * - local_read, rst_n free instead of through reset_sync
     - base case fails at step 4 on the invariant that b_read_q follows b_read

Broken inputs
-------------

Each broken input was a scratch copy of the fixed proof, local_read in form hold, and each failed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - broken input
     - outcome
   * - apb_ready with the master free to leave its access phase (the rule for the cycle after a setup phase or a wait removed)
     - base case fails on transfer_done at step 7
   * - apb_slave without the default clear of apb_pready, so that pready stays high after a transfer
     - base case fails on transfer_done at step 9
   * - local_read with a copy whose pending-word gate opens only in half 0 (``.enable(accept && !window_half)``)
     - base case fails at step 9 on the invariant that the pending words are equal
   * - local_read with a copy that drops the reset of a_read_q
     - base case fails at step 0 on the a_read_q invariant, and with that invariant removed at step 1 on port A's word of the macro

The gate mutant is visible only through the gate, since the pending registers also hold their value by their own enable.
Run in single-clock mode, the same copy stops in sby's preparation with "derived signal ... is used as clock", so a proof of a gated unit cannot fall back to that mode.

Place in CI
-----------

The lanes of CI take 4, 5 and 6 threads of the 15 cores, which leaves no room for a fourth lane.
The flow lane holds 4 threads and ended at 265 to 319 s in the timed CI runs, against 733 to 819 s for signoff-quick, the critical path (record CI time, section Times).
The proofs therefore run last in the flow lane, on 2 of its threads.
With formal-clean's 395 s the flow lane should end at about 660 to 715 s, still before signoff-quick, so CI should keep its 12 to 14 minutes.
Proofs half again as slow under load would end the flow lane at about 860 to 910 s, which is 15 minutes and under the 20 allowed.

sby 0.68 with ``-j`` hung for good when a task of local_read failed while other tasks of the same call waited for a job slot (seen with ``-j 1`` and ``-j 2`` on four tasks, not with one task or with ``-j 4``).
With no ``-j``, sby takes every core of the machine.
The runner therefore calls sby once for each task, and the time limit turns any other hang into a failure.
A limit of 3 s was seen to fail the long tasks and the target, and a PATH without z3 stopped the runner before any proof.

Not checked
-----------

A whole ``.ci/run`` with the new step was not run, because it takes all 15 cores and this work ran on 2 threads, so the CI figures above are estimates from formal-clean and the recorded CI runs.
select_wrap and mailbox_sent were not reworked: they still take their clock as a free input and leave ring_tx's scan_en open.
Their assumptions are combinational, so this allows more behaviours than the chip has, and their passes stand.
With the clock source their base cases would likely be shorter, which was not tried.
The proofs hold only in function, with scan_en low.

Equalizer stream queues
-----------------------

Proof ``equalizer_queue`` covers two survivors of the mutant check in rtl/equalizer.sv.
Survivor 96 holds the enable of a queue entry's clock gate with ``!reader_empty`` stuck at 1, so the entry also loads while the stream sends the zeros of an empty slot.
Survivor 16 takes issued_2 out of the reset branch, so that it loads issued_1 at every edge, in reset as well.

The proof holds the equalizer beside a mutant copy that its script writes from rtl/equalizer.sv with sed, and both take the same free inputs.
Task ``prove_entry`` mutates entry 5 of bank 1 alone, as the sign-off drew it, and ``prove_gates`` mutates every entry of every bank.
Task ``prove_reset`` moves issued_2 into a flop of its own without reset, which loads the next value of the other branches.
The clock comes from the clock source and rst_n from reset_sync with scan_mode low, as the top builds line_rst_n.
scan_en is tied low, and the registers without reset power up alike in both copies.
The banks are read as ``tests/formal/sram_free.v``, whose read data is a free value in every step, and the check ties each bank's read data to be the same in both copies.
This is sound because the proof also asserts that both copies drive enable, write, address and write data of every bank alike.

The proof asserts that loc_out_valid, loc_out_channel, loc_out_data, drop and drop_words are equal in every cycle.
The auxiliary invariants hold every other register equal, the words of each queue's window [head, head + count) equal while the slot is not empty, tail equal to head + count, and count + issued_1 + issued_2 at most 8.
The words of an empty slot never reach the port, since loc_out_data loads zeros then, and the switch to a written slot flushes every queue.

Survivor 16 does change loc_out_data.
A reset that comes while issued_2 of bank 0 is set loads the offered word at the first edge in reset, although loc_out_valid stays low.
The word stays apart until the next load, which both copies make in the same cycle.
``prove_reset`` therefore compares loc_out_data only while loc_out_valid is high, and issued_2 only outside reset.
A word on loc_out is taken only with loc_out_valid high (Interface, Ports), and the Interface chapter does not say what loc_out_data holds while it is low, so a neighbor cannot tell the mutant apart.
Task ``cover_reset`` reaches a cycle out of reset with the two offered words apart, at step 5, and ``cover_gates`` reaches queue words that differ out of reset, at step 15.

sram_1p is not read, since the kit macro cannot be modelled, so the proof does not check its read register or its gate.
The times are wall seconds of each sby call from the runner at 2 threads, which took 129 s for the five tasks on the RTL of 2936033.
Since 42abae6 each bank's issue flags are registers of its own scope (issued_last and issued_before, read as issued_1 and issued_2), and the mutant's script edits those lines; the five tasks passed on that RTL in 108 s (24, 30, 44, 6 and 4 s), with sby called by hand at 2 threads.
The other proofs were not run again with it.
read_slang takes ``--no-implicit-memories``, because the 32 gated writes of queue_word, as it was at 2936033, kept it as a memory, and the induction then did not end within five minutes at any depth from 3 to 12.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - task
     - outcome
     - time (s)
   * - ``prove_entry``
     - passes, k-induction of depth 20
     - 32
   * - ``prove_gates``
     - passes, k-induction of depth 20
     - 34
   * - ``prove_reset``
     - passes, k-induction of depth 20
     - 53
   * - ``cover_gates``
     - cover reached at step 15
     - 6
   * - ``cover_reset``
     - both covers reached at step 5
     - 4

Each broken input was a scratch copy of the proof, task ``prove_gates``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - broken input
     - outcome
   * - entry gate enable with ``push[bank]`` stuck at 1
     - base case passes, induction fails on the invariant that the window words are equal, 203 s
   * - the same, window invariant removed, depth 6
     - induction fails on loc_out_data, 18 s
   * - survivor 96 in every entry, window invariant removed, depth 6
     - induction fails on loc_out_data, 14 s

The bad enable writes the tail entry in every cycle of a written slot, which overwrites the head word once a queue holds eight words.
No base case of a practical depth reaches that, because the first written slot begins some 2,100 cycles after a start.
