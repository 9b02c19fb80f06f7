Skew run seeds
==============

Run ``skew`` of the top-level bench restarts the block at eight skews between the rings (0, 461, -461, 1,025, -1,025, 1,100, -1,100 and 230 cycles) and checks the forwarded frames, the local streams and the registers at each.
A sweep of seeds 1 to 30 in the simulator on the committed bench failed on eight seeds.
Seeds 6, 7, 16, 20, 22, 26 and 28 reported that the loc_out streams could not be matched to merged frames at the skew of -1,100 cycles, and seed 14 did the same after three transmit word mismatches in the first forwarded frame.
Both causes lie in the bench, and the RTL is unchanged.

Stream wait at the skew of -1,100 cycles
-----------------------------------------

Each skew programs every drop with the delay (phase mod 7), so the skew of -1,100 cycles runs with delay 6, and ring B leads by more than the 1,015 words the deskew buffer allows.
The bench waited ten frames after both rings forwarded for a stream it could match.
It treats the merge frames around its own estimate of the merge start as unsettled, and its estimate may fall a frame after the real start, because its two readings of the framer rules disagree for one frame.
The first stream it can match then carries the drops of a merge frame up to four frames after forwarding, and comes out 1 + 6 frames later.
With the trace of seed 6, and the merge frame starts printed by a scratch copy of the bench, the block starts the merge on ring A with frame 015f, while the bench starts its timeline a frame later and the first stream it can match is that of frame 0169 (bench frame 145)::

  dut overflow at 228157
  dut merge frame 015f at 228161 rings 01
  stream at 249494 last 255 estimate 143 known 0 frame 128 timeline 1/0 resync 132..137
    frame 143: 0 mismatches, 0 distinctive, merge 1
    frame 145: 256 mismatches, 256 distinctive, merge 2
  dut merge frame 0169 at 252161 rings 01
  MISMATCH cycle 252228 (2189343.4 ns): loc_out streams could not be matched to merged frames

The stream of frame 0169 starts at cycle 252,161 and needs at least 256 more cycles, so it ends after the wait has run out, by a margin that the random restart phase decides.
Every stream the block sent matched, and the streams of the next skew matched as well.
The wait is now 6 + delay frames, which covers the four frames and the delay with two frames to spare, and is shorter than before for delays 0 to 3.

Local input words at an early frame start
-----------------------------------------

In seed 14 the transmitters leave the idle frames at the skew of 0 cycles by cutting idle frame 0004 to 316 words, as a change from idle to forwarding may (Interface chapter, Transmit).
The neighbour model had planned to stop 80 cycles before the end of a whole frame, so it was still sending when frame 0105 started, and it counted the words accepted in the last cycles for frame 0105.
A scratch copy of the bench that prints each accepted word shows them::

  tx A frame 0004 start 9640 length 316 idle rx frame 44 lock 0 aligned 0 hop -1
  loc_in accept 9954 channel 65 data ff08c403 half 1 target 0005
  loc_in accept 9956 channel 72 data 6b266c7f half 1 target 0005
  loc_in accept 9957 channel 79 data 95cd13b9 half 1 target 0005
  loc_in accept 9958 channel 86 data cd93907f half 1 target 0005
  MISMATCH cycle 10566 (91708.5 ns): ring A tx frame 0105 word 608 (payload 592): seen 05e2701d, forwarded would be 6b266c7f, idle would be 6b266c7f
  tx A frame 0105 start 9956 length 2400 forward rx frame 45 lock 2 aligned 1 hop 310

Frame 0105 enters the port registers at cycle 9,956, and both rings start it together.
Words accepted from then on are accepted after the half of parity 1 has closed, so they belong to the next frame of parity 0 (Interface chapter, Local inputs), and 05e2701d is the word that channel 72 received in the window of frame 0003.
The block is right for channels 79 and 86.
Channel 72 was accepted in the cycle of the port start, and the read stage of a transmitter starts a frame up to 14 cycles ahead of its port, so the bench cannot tell which half it went to.

The neighbour model now keeps its last accepted words until the frame start has been seen at the port.
A word accepted after the port start of a frame of parity h is moved from half h to the other half and counted in that half's window.
A word accepted in the 16 cycles up to the port start may be in either half, and the local input count of that window is then left unchecked.
A start that the model had planned for leaves its words alone, since the model stops 80 cycles ahead of it.

The same lead of the read stage showed in the check that loc_in_ready stays low between the frame starts of the two rings, once run ``ringloss`` brought ring B back at a new skew and its transmitter cut an idle frame to 1,600 words (seed 1, with the stimulus for E1-3 below).
The block raised loc_in_ready for the three cycles before the port start of B's new frame, because the window opens with the read stage.
That check now reports a cycle only when no frame start reaches the port within 16 cycles after it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - committed bench
     - this bench
   * - ``skew``, seeds 1 to 30
     - 22 pass, 8 fail (6, 7, 14, 16, 20, 22, 26, 28)
     - 30 pass
   * - ``skew``, seeds 31 to 40
     - not run
     - 10 pass
   * - all eleven runs, seeds 1 to 30
     - not run as a whole
     - 326 of 330 pass

The four failures of the whole sweep are ``errors`` seed 13 and ``mailbox`` seeds 9, 10 and 30, which fail with the same lines on the committed bench.
In each a group forced with five or six errors in one lane was expected to fail and decoded instead (``group 0 lane 0 failed on ring A with its header hit`` did not hold, or a window expected lost was captured).
They were not looked into further.

The same bench also checks the cases E1-2 and E1-3 of the design review's revision readings in runs ``skew`` and ``ringloss``, and counts the deskew overflows exactly, one for each wait.
Not checked: which half receives a local input word accepted in the 16 cycles before a frame starts early.
