Port faults and their repair
============================

Six faults of the base RTL showed at the ports when the block was run against the Interface chapter, and a seventh was a reset hazard in the APB crossing.
Each was mended at its cause, each has a case in the testbench's run ``+test=port_cases`` that fails on the RTL of 27bbc8d and passes on the repaired RTL, and all went into one new layout of the base, on which the three revisions were remade with their patches unchanged.
The Interface chapter states the repaired behaviour where it changed (frame starts, the mailbox outcome, the loc_out stream).

The seven cases run one after another in ``port_cases``, because sign-off takes at most twelve bench runs; each also runs alone by its own name.
They run in the order mergestart, eqload, relock, apbcut, mbxframe, handover, txstart; between two cases the line domain goes into reset once no local word is in flight, and the bench's models start afresh as in a run of their own.
Without that gap, cases that followed txstart failed on bench state that it leaves, eco1's merge rule case (which runs first in eco1's and eco3's port_cases) left a local word in flight at the next case's reset (seeds 1, 2 and 5), and the handover case's last frame was judged across the reset of the next case (seeds 2, 7 and 16).

Faults, mends and cases
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - fault
     - cause
     - mend
     - case
   * - merge starts a frame late
     - a lead was known only once the other ring wrote offset 8 of a group, after the later ring's frame mark at offset 7, so the start waited for both leads and slipped a frame at every skew; a ring's distance was sampled only at group starts, so a ring in its first used frame could not join or take over at that boundary
     - lead sampled at offset 4 less the parity words before offset 8 (same value), start judged on the other ring's lead alone, a late join checked in the first group of the timeline's frame (87ecf1b, b75237c)
     - mergestart: skews 0, 117, -230 and 290; CORRECTED counters 6 and frame 4's drops in the second stream
   * - equalizer stream cut with loc_out_ready high
     - the frame slot streamed shared its bank with the slot written at delay 0 (even frames) or 6 (odd), and the reader yielded every cycle to a write, so 1,887 or more such writes left it short
     - channel c in bank c mod 4, the stream reads one word a cycle up to four ahead in the 288 write-free cycles, the old slot is zeroed in the same cycles from channel 255 down, the first stream after a start is sent as zeros without reads (2b7ae00)
     - eqload: all 2,048 slots dropped at delay 0, then at delay 6; every stream whole and STREAM_EVENTS zero
   * - frame start 11 cycles late at a change to forwarding
     - a realign raised frame_start 3 cycles ahead of the port where every other start came 14 ahead, and the follower and the local-input window took it
     - a forwarded start predicted 11 words ahead of the receiver's sync from its counter rules, so every start comes 14 cycles ahead of the port (297d699, 745f9a4)
     - txstart: cases a, b and c at TX_OFFSET 131, -900 and 0, counter jumps of 4 and 3
   * - mailbox reported sent though one ring skipped, or armed for up to 1.4 s
     - a transmitter that cut or jumped past the armed frame counted as having sent it, and a counter 32,768 or more frames away was chosen with no way out
     - a transmitter reports sent only when the window's last word lands in the payload; one that starts a frame outside the tied counter, the two before it and the one after it misses the message, which is then dropped without IRQ_STATUS bit 2 (d9bdfd6)
     - mbxframe: arms before a first forwarded frame cuts the armed frame on either ring, and with a far counter
   * - frame without sync or header after a lock loss
     - a search restart cut the group in progress without its group_last, and the receive output kept the previous frame's lock into the next frame
     - the output's lock clears at every group end that no output start follows (a1f42df)
     - relock: upstream back 110, 1, 235 and 300 cycles after the fourth missed sync; HEADER_MISMATCH 3 and an idle frame at the boundary
   * - idle transmitter follows an offset that TX_OFFSET does not hold
     - each transmitter followed its own offset register, measured at its own starts, while TX_OFFSET read A's
     - both follow transmitter A's register (fc5c50d)
     - handover: A's first forwarded frame 50 to 500 cycles ahead of B's lock loss
   * - presetn clears the APB hold registers while clk_line may take them
     - the hold registers were reset by presetn although they load only on take and are read only after a request
     - no reset on the hold registers, whose gate opens on take alone (577d991)
     - apbcut: presetn at 320 phases of a table write; an assertion on the hold registers while the synchronized request is high, in the simulator runs that define RTL_HIERARCHY

On the RTL of 27bbc8d each case fails, for example (each case alone, in the simulator):

::

  MISMATCH cycle 21048 (182697.4 ns): CORRECTED_A after frames 3 to 5 with 1, 2 and 4 corrections, skew 0 reads 00000004, expected 00000006 under mask ffffffff
  MISMATCH cycle 65232 (566217.4 ns): delay 0: loc_out stream from cycle 52330 sent 176 of 256 words with loc_out_ready high
  MISMATCH cycle 31711 (275247.1 ns): loc_in_ready high for 11 cycles from 275012.8 ns while ring A sends frame 3a0e and ring B frame 0009
  MISMATCH cycle 39193 (340197.4 ns): frame u - 1 cut on ring B by its first forwarded frame: IRQ_STATUS bit 2 set, but no frame counter carried the message on both rings (ring A in c910, ring B in none)
  MISMATCH cycle 31772 (275777.4 ns): HEADER_MISMATCH after three dead frames in lock, new sync 110 cycles late reads 00000004, expected 00000003 under mask ffffffff
  MISMATCH cycle 39518 (343011.9 ns): frame 5410 starts 570 cycles later on ring A than on ring B (B idle), TX_OFFSET -308
  MISMATCH cycle 3288 (28535.5 ns): apb hold registers at address 000, write 0, data 00000000 while the line side's request is high, issued 404, 1, 002303dc

Unit benches back each mend: the deskew and equalizer bench (17 of 34 runs fail before), a new equalizer stream bench (14 of 24 fail before), the receive decoder's restart test (jumps of 1 to 239 fail before), the register file bench's hold-register check (396 failures before), the transmit ring bench's 14-cycle lead and offset checks, and a new transmit mailbox bench (100 checks fail before).
The existing run ``alone`` expected a message that ring A cut ahead of its window to count as sent; it now expects the drop, and the transmit ring and register file unit benches were changed to the drop rule in the same way.
The reference model drops such a message too, and the proof ``mailbox_sent`` takes the new sent request.

Size and timing
---------------

Synthesis of the repaired base gives 41,653 cells, 7,941 of them registers, against 41,613 and 7,926 at 27bbc8d.
The transmitters add 38 registers for the predicted start, the equalizer loses 10, the mailbox gains 2, and the merge and the receive output add only logic.
The base was laid out once with the clock tree's branches bounded to 1,000 um (``runs/clock_targets_extraction.rst``): 57,221 placed cells, setup +0.484 ns and hold +0.090 ns at the finish stage, no router violation and no antenna.
Its outline, pins and pin order are release 1.0's (``make pin-check``: 130 south, 103 east and 84 north pins in the same order).
The three revisions were remade on it with their patches unchanged; the eco stage used 29, 97 and 38 spares for eco1, eco2 and eco3.

Sign-off
--------

A ``make signoff`` at bfec9fa (run repairs-1, from 00:00Z) built the layouts and judged the base with every design check passing, but ``record`` failed, since ``runs/signoff.csv`` still held release 1.3's figures (power 73.448 against 75.065 mW, wire length and excepted endpoints likewise).
Its eco1 run failed ``design``, because eco1's and eco3's bench lists held thirteen runs against sign-off's twelve, and the run was stopped to mend that (fa388c8) and a bench fault that its seed regression found (e8ca551).
Its memory peaked at 33.4 GiB over its first 66 minutes.

Each level was then judged again with ``--record`` at e8ca551, on the same layouts (runs rec-base, rec-eco1, rec-eco2, rec-eco3): the base by ``signoff run`` after ``make xcheck``, and the revisions by ``make REVISION=ecoN signoff-revision SIGNOFF_ARGS=--record``, with every project check that the target holds.
The base and eco1 ran in one work tree and eco2 and then eco3 in another, three at a time from 01:07Z, with a 12 GB swap file added beforehand as a guard; memory in use peaked at 45.8 GiB 24 minutes in, with about 5 GB in swap.
This was no ``make signoff``: the two-slot schedule and its 42 GiB limit were not exercised by these runs.

::

  rec-base:  SIGNOFF PASS chiloe_fmx: 30 passed; not applicable: frozen, levels, faults, record
  rec-eco1:  SIGNOFF PASS chiloe_fmx_eco1: 31 passed; not applicable: levels, faults, record
  rec-eco2:  SIGNOFF PASS chiloe_fmx_eco2: 31 passed; not applicable: levels, faults, record
  rec-eco3:  SIGNOFF PASS chiloe_fmx_eco3: 31 passed; not applicable: levels, faults, record
  rec-base2: SIGNOFF PASS chiloe_fmx: 30 passed; not applicable: frozen, levels, faults, record

rec-eco1 wrote its figures over a copy of ``runs/signoff.csv`` that it had read before rec-base wrote the base's, so the base was judged once more with ``--record`` at 20be357, with the final bench (run rec-base2, 02:35Z to 03:27Z, beside rec-eco3); its figures equal rec-base's in every row, and ``runs/signoff.csv`` holds rec-base2's, rec-eco1's, rec-eco2's and rec-eco3's rows.

The project's checks beside them passed: the hold of the base's ten worst endpoints against sign-off (``make hold-paths``), the ring input registers within 0.005 ns of sign-off (+0.0004 to +0.0023 ns), the clock targets of every level (0.293 ns spread and 2.453 ns insertion at the slow corner), the scan shift and capture on each final netlist, the four-state run, equivalence of each final netlist, the supply shapes and frozen tables of each revision, and the spares left after eco3.
The seed regression of run repairs-1 ran 800 of its 1,500 simulations before it was stopped; only port_cases failed (seeds 2, 7 and 16 on every level, the bench fault mended in e8ca551).
port_cases then ran over seeds 1 to 30 on every level with the bench of e85d2d5, 120 of 120 passed; the other runs' seeds were not run again.
The bench gap between port cases (e85d2d5) came after rec-eco1, rec-eco2 and rec-eco3; the final bench ran in rec-base2 and in CI at 7405b4a (``make signoff-quick`` and ``make revision-benches``, run ci-repairs, 16 passed), but sign-off's gate-level runs of the revisions were not repeated with it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, --record)
     - base
     - eco1
     - eco2
     - eco3
   * - setup, slow, func
     - +0.596 ns
     - +0.596 ns
     - +0.596 ns
     - +0.596 ns
   * - hold, fast, func / shift
     - +0.085 / +0.085 ns
     - +0.085 / +0.085 ns
     - +0.085 / +0.085 ns
     - +0.085 / +0.085 ns
   * - power on the workload
     - 73.45 mW
     - 73.43 mW
     - 73.45 mW
     - 73.44 mW
   * - cells added, moved, resized, removed
     - -
     - 0
     - 0
     - 0
   * - spares used / nets rerouted against its start
     - -
     - 29 / 82
     - 97 / 346
     - 38 / 105 (against eco2's layout)

Release 1.3's figures for the same rows were +0.583, +0.485, +0.582 and +0.118 ns of setup and 75.06 to 75.11 mW (``runs/release_1_3.rst``).
Short excerpts of the base's reports are in ``runs/reports/port_faults_base_excerpts.txt``.

Outputs against release 1.3
---------------------------

``make equal-outputs`` against f2f2b2f at fa388c8 (run equal-repairs) runs this bench on release 1.3's RTL and on the repaired RTL, for the base and each revision, and compares every output port at every clock edge.
All 48 runs differ, and each run's first difference lies in one of two ports that the repairs change (``runs/reports/port_faults_equal_outputs.txt``):

* loc_in_ready, at trace lines 14,255 to 17,477, in the first frames after the line reset: workload, errors, skew, ringloss, local, resets, poison, rejoin and alone in every level, and mailbox and port_cases in eco1 and eco3. The local input window follows the transmitters' frame starts, whose lead at a change to forwarding is one of the repairs.
* loc_out_valid, with the channel or data beside it: mailbox, table and port_cases in the base and eco2, and table in eco1 and eco3. The merge now starts a frame earlier and the stream offers a channel a cycle, both repairs.

The first differences were sorted by the port that differs; their cause was not traced cycle by cycle in each run.

The bench fails on release 1.3's RTL in port_cases (the seven cases) and alone (the mailbox drop), as it should; these runs are compared all the same.
No run was compared beyond its first difference, so later differences in these runs are not each explained.

Weaknesses found and left open
------------------------------

* With a slow loc_out_ready and a table that drops most slots into channels equal modulo 4, a stream that runs past the 288 write-free cycles shares its banks with the writes and can be cut: all 64 streams at 60% ready with 2,048 slots into channels 4k at delay 3, 2 at 70%, none at 80%, where the RTL of 27bbc8d cut none. With loc_out_ready high no table cuts a stream.
* A cut stream discards up to four words already read.
* A frame cut short by a follow start can lose the adds of its last words; the cases place their changes in the control words.
* ring_tx keeps its own copy of the receive output's counter-load rule to predict a forwarded start, which must stay in step with it.
* A ring that joins through the late check is in the merge from the timeline's third cycle of that frame, so a ring in the merge that loses lock in the first two cycles stops the merge instead of handing over, which the Interface chapter allows.
* The cases that followed txstart in one run failed on bench state that txstart leaves, so txstart runs last.
* eqload covers delays 0 and 6 only; each further delay takes 1,024 more APB writes.
