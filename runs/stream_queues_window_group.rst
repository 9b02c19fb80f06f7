Stream queues and the window's codeword group
=============================================

Two faults were left by the port repairs (``runs/port_faults.rst``), both listed there as open items (MB-1 and EQ-1 in the design review).
A transmitter reported its mailbox window sent before the codeword group that holds the window's last word had left, so a frame start inside that group's parity left the next node a group it could not decode while IRQ_STATUS bit 2 reported the message sent on both rings.
A loc_out stream was cut for a neighbor that took words at 60% or waited 150 cycles, when the slot table crowded one equalizer bank.
Both were mended in the RTL at e245724, each with a case in the testbench that fails on the RTL of e486778, and laid out once more with the three revisions remade on the new base.

Faults, mends and cases
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - fault
     - cause
     - mend
     - case
   * - message reported sent from a cut group
     - ring_tx reported the window sent when its last word reached the payload at the select stage, before the group's parity words
     - the window counts as sent at the select stage's last parity word of that group, and a frame start before it (the receiver's start or the delayed start pulse) leaves the message unsent, so the transmit mailbox drops it
     - mbxcut: ring B's first used frame cuts its idle armed frame after 2,144, 2,152, 2,153 to 2,158 and 2,159 words, windows from control words 0, 8, 4 and 0 to 8; a cut after 2,160 words as the control
   * - stream cut for a slow neighbor
     - channel c lies in bank c mod 4, a write takes its bank first, and the stream read in channel order one word ahead per bank, so past the 288 write-free cycles a bank that takes every write served the stream only in the merge's parity cycles, one word a group
     - each bank reads its own channels in order into a queue of eight words whenever a write and the zeroing leave it free, and the stream takes channel c from queue c mod 4; every group end then puts 32 channels ahead of the stream
     - eqslow: every slot dropped into channels 4k + j, at delays 0, 3 and 6 with j = 0, 3 and 1, neighbors at 60% random, 150 cycles low from channel 0, and 40 consecutive cycles in every 240 at three phases

The neighbor rate below which a stream can be cut is derived in the plan (Equalizer bandwidth): at 40 ready cycles in any 240 a stream takes at least 292 channels by the last group end.
The Interface chapter gives that figure, and the review of the mend (EQ-2) brought back its statement that a channel can wait for a crowded bank after the first 288 cycles.

On the RTL of e486778, with the bench of 2936033 (``port_cases`` seed 21, BENCH FAIL with 31 mismatches, every mismatch line in these two cases)::

  MISMATCH cycle 511977 (4443957.4 ns): frame 6ed3 cut on ring B after 2144 words, window at control word 0: IRQ_STATUS bit 2 set, but no frame counter carried the message on both rings (ring A in 6ed3, ring B in none)
  (and the same for the cuts after 2,152, 2,156 and 2,159 words; the cut after 2,160 words is reported sent, as it must be)
  delay 0, bank 0, ready in 60% of cycles: streams took 236 232 words, 2 cut, 64 equalizer drops, longest 2198 cycles, 164 to 174 waits
  delay 0, bank 0, ready low for 150 cycles from channel 0: streams took 204 204 words, 2 cut, 156 equalizer drops, longest 2191 cycles, 150 to 150 waits
  delay 0, bank 0, ready 40 of 240 cycles from 0 after channel 0: streams took 152 152 words, 2 cut, 312 equalizer drops, longest 2191 cycles, 400 to 400 waits
  delay 3, bank 3, ready in 60% of cycles: streams took 235 239 words, 2 cut, 43 equalizer drops, longest 2200 cycles, 160 to 160 waits
  delay 3, bank 3, ready low for 150 cycles from channel 0: streams took 203 203 words, 2 cut, 159 equalizer drops, longest 2191 cycles, 150 to 150 waits
  delay 3, bank 3, ready 40 of 240 cycles from 100 after channel 0: streams took 111 111 words, 2 cut, 435 equalizer drops, longest 2268 cycles, 916 to 916 waits
  delay 6, bank 1, ready in 60% of cycles: streams took 225 253 words, 2 cut, 49 equalizer drops, longest 2197 cycles, 141 to 173 waits
  delay 6, bank 1, ready low for 150 cycles from channel 0: streams took 201 201 words, 2 cut, 165 equalizer drops, longest 2191 cycles, 150 to 150 waits
  delay 6, bank 1, ready 40 of 240 cycles from 200 after channel 0: streams took 109 109 words, 2 cut, 441 equalizer drops, longest 2368 cycles, 1816 to 1816 waits

On the mended RTL (``port_cases`` seed 21 at 2936033, BENCH PASS)::

  mailbox cut: frame 6ed3 cut on ring B after 2144 words, window at control word 0, IRQ_STATUS bit 2 0
  mailbox cut: frame 6edc cut on ring B after 2152 words, window at control word 8, IRQ_STATUS bit 2 0
  mailbox cut: frame 6ee5 cut on ring B after 2156 words, window at control word 4, IRQ_STATUS bit 2 0
  mailbox cut: frame 6eee cut on ring B after 2159 words, window at control word 5, IRQ_STATUS bit 2 0
  mailbox cut: frame 6ef7 cut on ring B after 2160 words, window at control word 5, IRQ_STATUS bit 2 1
  delay 0, bank 0, ready in 60% of cycles: streams took 256 256 256 words, 0 cut, 0 equalizer drops, longest 798 cycles, 156 to 178 waits
  delay 0, bank 0, ready low for 150 cycles from channel 0: streams took 256 256 256 words, 0 cut, 0 equalizer drops, longest 1007 cycles, 150 to 150 waits
  delay 0, bank 0, ready 40 of 240 cycles from 0 after channel 0: streams took 256 256 words, 0 cut, 0 equalizer drops, longest 1683 cycles, 1400 to 1400 waits
  delay 3, bank 3, ready in 60% of cycles: streams took 256 256 256 words, 0 cut, 0 equalizer drops, longest 781 cycles, 157 to 185 waits
  delay 3, bank 3, ready low for 150 cycles from channel 0: streams took 256 256 256 words, 0 cut, 0 equalizer drops, longest 1008 cycles, 150 to 150 waits
  delay 3, bank 3, ready 40 of 240 cycles from 100 after channel 0: streams took 256 256 words, 0 cut, 0 equalizer drops, longest 1801 cycles, 762 to 762 waits
  delay 6, bank 1, ready in 60% of cycles: streams took 256 256 words, 0 cut, 0 equalizer drops, longest 988 cycles, 155 to 189 waits
  delay 6, bank 1, ready low for 150 cycles from channel 0: streams took 256 256 256 words, 0 cut, 0 equalizer drops, longest 1006 cycles, 150 to 150 waits
  delay 6, bank 1, ready 40 of 240 cycles from 200 after channel 0: streams took 256 256 words, 0 cut, 0 equalizer drops, longest 1903 cycles, 1462 to 1462 waits

Both cases run inside ``port_cases``, mbxcut after mbxframe and eqslow last, each after the reset gap between cases, which now also stops the transmit port monitor that txstart leaves on.
port_cases grew from 766,223 to 1,163,242 cycles at seed 21, and its watchdog from 9 to 12 ms.
In sign-off's simulator the first form of mbxcut failed: its pairs were set by assignment patterns with random entries, which came out as zeros there, so one pair asked for a cut after 0 words and the bench failed on its own local window model (CI at 3485b5b); the pairs are set element by element since 2936033.

The transmit mailbox unit bench had not followed the offset register's move to transmitter A: its transmitters took no tx_offset, so its case "B cuts the armed frame to forward" followed at offset 0 and failed already at e486778.
It now wires both transmitters to A's offset as the top does, and counts a ring as carrying the message only once the group of the window's last word has left whole.
With that rule it fails on the RTL of e486778 (one message of its random runs reported sent while ring A cut the group) and passes on the mended RTL (3,962 checks).
The proof ``mailbox_sent`` restates the new sent stage and passes its three tasks.

Layout
------

Synthesis of the mended base gives 44,056 cells, 9,030 of them registers, at e245724 and at 42abae6 alike, against 41,653 and 7,941 before; the queues add 1,024 word registers and their pointers.
The first layout (at e245724, the flow unchanged) missed setup by 0.150 ns at the slow corner on five endpoints in ring B's key solver, with a slew of 2.68 ns against 2.51 ns and a load of 0.42 pF against 0.30 pF on one scan input.
Both came from nets that cross the column of slot-table macro b0 (y 711 to 902 um) and were routed around it: a two-pin net of a nand2_1, 242 um apart, was routed 1,481 um, through Metal5 to the west edge of slot table b1 and back, and a slew buffer's net of 253 um was routed 1,886 um.
The global routes had shown +0.202 ns, and the hold stage read -0.125 ns on the routed extraction.
The hold stage now repairs setup once more on that extraction, by sizing and buffering alone, before it repairs hold (cee5737); it resized one driver, and the finish stage read +0.528 ns of setup, +0.094 ns of hold at the fast corner and no electrical miss.

That layout's base went into a first ``make signoff`` (at 2936033, stopped), whose rtl check could not run on any level: the Yosys front end of the check took the queue's words, one register array written per entry and read at the queue head, for a memory (``$mem_v2``) that no Liberty file models.
Its other checks of the base passed up to the bench, the gate-level port_cases runs included (76 s each).
The words became registers of their own, read through a net array (3fb18ef), and the check then failed on 1,082 registers, because it names the registers of an unpacked array by one flat index (``read_index[27]``) where synthesis gives two (``queue_count[0][0]``), so the queues' pointers and issue flags found no partner.
They are now registers of each bank's generate scope (``g_queue[bank]``), read through net arrays, and the rtl check passes with 7 of 7 items (``--only rtl`` at 42abae6 on the work tree's layout).
Each change of the queue's form gave a new layout, with the hold stage's repair in every one.

.. list-table::
   :header-rows: 1

   * - figure (finish stage)
     - e245724
     - cee5737
     - 3fb18ef
     - 42abae6 (final)
   * - placed cells
     - 60,597
     - 60,597
     - 60,981
     - 61,772
   * - setup, slow
     - -0.150 ns (TNS -0.481 ns)
     - +0.528 ns
     - +0.680 ns
     - +0.422 ns
   * - hold, fast
     - +0.094 ns
     - +0.094 ns
     - +0.091 ns
     - +0.092 ns
   * - slew and load misses
     - 2
     - 0
     - 0
     - 0
   * - router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The three revisions were remade on the final base with their patches unchanged; the eco stage used 29, 96 and 32 spares and rerouted 70, 312 and 83 nets for eco1, eco2 and eco3, with +0.422 ns of setup and +0.092 ns of hold on each.
eco2's frozen table was regenerated by ``scripts/eco_frozen.py``; eco1's and eco3's are unchanged.
A revision layout made without ``make REVISION=ecoN eco-source`` after an RTL change synthesizes the old copy of the sources: the eco stage then took the base's 1,024 queue registers for new ones and ended in a recursion error, as it did once here.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 42abae6 with an empty build folder (run queues-1, from 06:16Z).
It rebuilt every layout, equal in each stage summary to the work tree's, and judged the base::

  SIGNOFF PASS chiloe_fmx: 30 passed; not applicable: frozen, levels, faults, record

Its hold-paths and ring-input checks passed beside it (the ring input registers within -0.0001 to +0.0040 ns of sign-off), and the clock targets were met (PHY port registers 0.321 ns apart and 2.726 ns of insertion at the slow corner, 1.310 ns at the fast one).
The run's two revision lanes were then stopped at 08:01Z, by a command meant to stop its seed regression alone, which also matched the shell that ran the lanes: eco1 had passed every check up to routing and eco2 its first four.
The revisions were judged again in the same clone with ``make REVISION=ecoN signoff-revision SIGNOFF_ARGS=--record``, all three side by side from 08:36Z (runs queues-eco1, queues-eco2, queues-eco3), which makes them no ``make signoff``.

Each gave SIGNOFF PASS (runs from 08:36Z to about 10:45Z)::

  SIGNOFF PASS chiloe_fmx_eco1: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS chiloe_fmx_eco2: 31 passed; not applicable: levels, faults, record
  SIGNOFF PASS chiloe_fmx_eco3: 31 passed; not applicable: levels, faults, record

Their project checks (hold paths, clock targets, scan shift and capture, the four-state run, equivalence, supply shapes, frozen tables and the spares left after eco3) ran as prerequisites of each target and passed.
Setup at the slow corner is +0.528 ns, +0.528 ns and +0.528 ns, hold at the fast corner +0.091, +0.091 and +0.091, power 73.92 mW, 73.97 mW and 73.94 mW, and every revision adds, moves, resizes and removes 0 cells.
``runs/signoff.csv`` holds the rows as queues-1 and the three revision runs wrote them; each run changed only its own rows.


The seed regression of queues-1 found a fault of the bench's transmit port monitor, in port_cases seed 2 of eco1 and eco3: ring A's first forwarded frame in mbxcut's set-up cut an idle frame to one word, and the monitor, which knew no one-word frame, ran the idle frame on to 2,401 words and reported a missing sync word.
It was mended in 50ee657; port_cases seed 2 of eco1 and seeds 2, 7 and 21 of the base then passed.
The seed regression of queues-1 had run 200 of its 1,440 simulations when it was stopped; it was run again on the mended bench in the work tree, in two halves side by side with 4 and 3 simulations, and stopped at 09:23Z to leave the machine to the revisions' sign-off.
By then 501 of the 1,440 simulations had finished, all passing (321 of the base and eco1, 180 of eco2 and eco3), and eco1's port_cases seed 7 had run past the regression's 900 s limit under that load; run alone it passed in 5 minutes, beside the three sign-off runs.
The seed regression is therefore still not run in full, and ``signoff/pending`` says so.


Not checked and weaknesses
--------------------------

* mbxcut cuts only ring B's group, and only with ring B behind ring A; MB-1's own case (ring A cutting group 8) has no bench case.
* eqslow never crowds bank 2, runs at one ring skew, and places the 40-cycle runs at three phases only; the review's unit runs covered 120 phases and 300 random patterns of 40 in 240.
* No bench case counts the cycles with loc_out_ready high and no word offered.
* Two mutants in the new equalizer logic survive every bench run: the queue entries written while the stream sends an empty slot's zeros (mutant 96, a term that saves power alone), and issued_2 without its reset (mutant 16, whose sign-off form differs only up to the first clock edge in reset).
* MB-2, a window reported sent across a header jump in the tied frame, is older than the mend and open.
* Each bank reads up to eight words ahead, so a cut stream discards up to 32 words that were read.
