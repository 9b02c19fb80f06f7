Bench seeds
===========

The top-level bench was run on seeds 1 to 30 of each of its eleven runs in the simulator, away from the signed-off seeds.
Errors seed 13, poison seed 14 and mailbox seeds 9, 10 and 30 failed through faults of the bench, not of the block, and now pass.
The APB master of the bench now survives a presetn pulse of any length, and two runs gained checks of the resets.
The RTL is unchanged.

Decoder outcomes
----------------

The bench decodes every lane it sends with errors with its own RS(240,232) code, but some of its checks took every lane with five or more symbol errors to fail.
A bounded-distance decoder instead lands on another codeword for a few percent of such lanes, and the block then forwards and merges that miscorrected word as decoded, with valid parity.
The forwarded words, the parity check and the CORRECTED and UNCORRECTABLE counters already followed the bench's own decoder, but three kinds of check did not.

* Run ``errors`` required the group 0 lanes with five errors and a hit header to fail, and expected HEADER_MISMATCH to stay zero.
* Run ``mailbox`` expected a window whose group was sent failing on both rings to be lost.
* The idle mark was taken from the frame's own content for any header that did not fail.

Each lane is now classed as corrected, failed or miscorrected: the bench applies its decoder's correction and compares the result with the codeword it sent.
The expected outputs follow from that class.
HEADER_MISMATCH counts the frames in use whose group 0 decoded in every lane and whose decoded counter differs from the flywheel, the idle mark comes from the decoded header when it agrees, and the receive mailbox, MBX_FRAME, RX_MAILBOX and MBX_EVENTS follow the groups that the base merge rule takes (Interface specification, Mailbox).
Run ``poison`` also requires a poisoned parity on every lane that failed.
The end of each run gives the count of each class, for example errors seed 13::

  group 0 lane 0 of ring A frame 58 miscorrected
  lanes sent with errors: 167 corrected, 40 failed, 3 miscorrected lanes; 424 symbols corrected

It failed before with::

  MISMATCH cycle 59242 (514217.4 ns): check did not run: group 0 lane 0 failed on ring A with its header hit
  MISMATCH cycle 59265 (514417.4 ns): HEADER_MISMATCH after headers hit inside failed groups reads 00000001, expected 00000000 under mask ffffffff

Mailbox seed 10 captured a window that the bench expected lost::

  MISMATCH cycle 117115 (1016557.4 ns): STATUS receive mailbox empty after a window failed on both rings reads 000000ff, expected 00000000 under mask 00000080
  MISMATCH cycle 117140 (1016777.4 ns): MBX_EVENTS after a window failed on both rings reads 00000002, expected 00010001 under mask ffffffff

It now reports ``window of frame 86 captured, its group miscorrected on one ring`` and passes.
Over the seeds 1 to 30 run below, 115 of the 3,473 lanes sent with five or more errors miscorrected (3.3%).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - run
     - lanes failed
     - lanes miscorrected
     - seeds with a miscorrection
   * - errors
     - 1,320
     - 51
     - 25 of 30
   * - poison
     - 1,101
     - 39
     - 25 of 30
   * - skew
     - 790
     - 22
     - 16 of 30
   * - mailbox
     - 147
     - 3
     - 9, 10 and 30

Local inputs at a frame cut short
---------------------------------

Poison seed 14 failed on three added words of the first forwarded frame on both rings, before any error was sent::

  MISMATCH cycle 10566 (91708.5 ns): ring A tx frame 6005 word 608 (payload 592): seen 05e2701d, forwarded would be 6b266c7f, idle would be 6b266c7f

Its one miscorrected lane, in frame 51 of ring B, was predicted and passed.
Both transmitters changed from idle to forwarding at cycle 9956 and cut idle frame 0004 short after 316 words.
The words of channels 72, 79 and 86 were accepted in cycles 9956 to 9958, as frame 6005 reached the port.
The block put them into the half of frame 6006, as the Interface specification, Local inputs, gives, and frame 6005 carried the words of two frames earlier, while the bench had taken them for frame 6005.
The bench sees a frame start only when the sync word leaves the port, and a frame cut short at a change to forwarding comes without notice.
The same fault made skew seed 14 fail, and the change recorded in ``runs/skew_seeds.rst`` mends both: the bench's neighbour holds the words it accepted until it sees the frame start at the port, and a word accepted in the 16 cycles before that start may be in either half.
A first form of the fix, written for this run alone, allowed such words in either half without holding them; it passed the 330 runs below and was replaced by the other when the two changes were joined, after which errors 13, poison 14 and mailbox 9, 10 and 30 passed again.

APB master and presetn
----------------------

The master ended an access only when it saw presetn low at a pclk edge, so a pulse between two edges left it waiting for an apb_pready that the reset slave never gave.
It now counts presetn assertions and ends the access in progress at the next edge after any of them, whatever its length or phase.
Run ``resets`` adds these checks after its last line reset, with the rings locked and the lock change enabled and pending in IRQ_STATUS.

* presetn is held low for 100 ns, the minimum of the Interface specification, Reset, from a random point up to nine pclk cycles into an MBX_WINDOW read.
  A read that completes must return MBX_WINDOW.
  The next access must complete without pslverr and read the ID.
  IRQ_ENABLE, MBX_WINDOW, a TX_MAILBOX word and the IRQ_STATUS bits set before must read as before, since the line domain keeps them, and apb_irq must be high again.
* A presetn pulse of 7 ns falls between two pclk edges in the access phase of an ID read.
  What the block does with it is not specified, so the check is only that the master gives the access up within 100 line cycles.
  A pulse of 100 ns follows, and the next access must then complete without pslverr and read the ID.

Line reset in local traffic
---------------------------

Run ``local`` ends with a line reset of 100 ns, asserted while the neighbor is writing the local input buffer.
The neighbor then stays silent, and the slot table takes one entry pair, slots 0 and 1 adding channels 0 and 1.
The sweep has cleared the buffer, so the first adds after the reset, which read buffer entries 0 and 1 or 256 and 257, must go out as zero on both rings for two frames.
The neighbor then writes every channel again, and the next frames must carry its words.
The run grew from 56,792 to 84,942 cycles on seed 7.

This check does not see the mutant that removes the reset of u_local_in.b_read_q.
b_read_q enables a read on port B of the buffer and holds off a pending write on that port, and b_address_q and pending_valid have their own resets.
In the sign-off's form of the mutant the register loads b_read in every cycle, and b_read is the registered local_read of transmitter B, which is reset, so b_read_q differs only up to the first clk_line edge after rst_line_n falls.
With the reset assignment removed from the RTL, it holds its value through the reset instead, up to the first edge at which the line domain leaves reset.
Either way the difference is a read of entry 0 on port B, and no output takes that data, because every add reads its own word.
Both forms pass runs ``local`` seed 7 and ``resets`` seed 8, and the full trace of each of these runs on either form equals that of the unchanged RTL line for line.
The base's and eco1's draws set this mutant aside, as the sign-off does for a change that only makes reads no output uses, and it stays a survivor of eco2's draw.

Checks seen to fail
-------------------

Each new or changed check failed once on a broken input, a scratch copy of the RTL or of the bench.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - broken input
     - run and message
   * - HEADER_MISMATCH from the decoded headers
     - header_check of rx_output without the lane-fail term
     - errors 13: HEADER_MISMATCH after headers hit inside failed or miscorrected groups reads 00010001, expected 00000001
   * - outcome of the hit header lanes
     - bench sending 2 errors in place of 5 and no header flip on ring A
     - errors 13: check did not run: group 0 lane 0 failed or miscorrected on ring A with its header hit, corrected
   * - words and parity from the lane outcomes
     - rx_root_search failing on the locator degree alone
     - errors 13 and poison 14: ring B frame 120a group 1 lane 1 failed in the receiver but its parity is not poisoned
   * - poisoned parity on every failed lane
     - tx_encoder leaving lane 3 unpoisoned
     - poison 14: check did not run: poisoned parity on every lane that failed
   * - receive mailbox from the groups taken
     - mailbox_rx judging a window by its first word only
     - mailbox 5: STATUS receive mailbox empty after a window failed on both rings reads 000000ff
   * - line registers after presetn of 100 ns
     - register bank also reset by the APB-domain reset
     - resets 8: IRQ_ENABLE after presetn reads 00000000, expected 00000002
   * - master after a presetn pulse of 7 ns
     - bench with the former master
     - resets 8: apb access to 0000 never completed
   * - adds after a line reset in local traffic
     - local input buffer left out of the sweep
     - local 7: ring A tx frame 0001 word 16 (payload 16): seen f10c7a31, idle would be 00000000
   * - same
     - b_read_q without its reset, both forms
     - local 7 and resets 8 pass

Seeds 1 to 30
-------------

Every run was made in the simulator on seeds 1 to 30, four at a time, before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - failing seeds before
     - failing seeds after
   * - workload
     - none
     - none
   * - errors
     - 13
     - none
   * - skew
     - 6, 7, 14, 16, 20, 22, 26, 28
     - 6, 7, 14, 16, 20, 22, 26, 28
   * - ringloss
     - none
     - none
   * - mailbox
     - 9, 10, 30
     - none
   * - table
     - none
     - none
   * - local
     - none
     - none
   * - resets
     - none
     - none
   * - poison
     - 14
     - none
   * - rejoin
     - none
     - none
   * - alone
     - none
     - none

After the change each failing skew seed has one mismatch, in its last phase near cycle 250,000, for example seed 6::

  MISMATCH cycle 252228 (2189343.4 ns): loc_out streams could not be matched to merged frames

The sign-off's design and bench checks pass on the new bench with the signed-off seeds (14 of 14 and 15 of 15 items), and its Verilator build gives the nine INITIALDLY warnings that a lint of the base bench with the same options gives.
Its eleven runs took 20.1 s in all.

Open
----

* The skew failures above are not addressed here.
* The b_read_q mutant cannot be caught from the ports, as shown above.
* The revisions' bench patches were written against the old bench.
  eco1's applies to the new bench with fuzz, and its twelve signed-off runs pass on the eco1 sources in the simulator.
  eco2's fails on one hunk, which adds the UNCORRECTABLE_FLAGS check after the HEADER_MISMATCH line of run ``errors`` that this change replaces.
  With those three lines placed after the new HEADER_MISMATCH check by hand, eco2's eleven signed-off runs pass in the simulator, and the patch itself still has to be brought up to date.
* The mailbox prediction takes the base merge rule.
  Under eco1 a window group that miscorrects on one ring loses to the lower count of the other ring, so the prediction would then expect words that eco1 does not take.
  Mailbox seed 5, the signed-off one, has no miscorrected lane.
* No seed miscorrected the idle mark of a header, so the idle mark taken from a decoded header has not been seen to differ from the frame's own.
* The sign-off's mutant check was not run.
