Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
A second reading of the plan added cases R2-1 to R2-5, and the project's own work on the model, the RTL and the bench added P-1 to P-3.
Each row gives the failing case, its severity, the fix now in the specification and the bench run or flow step that covers it.
Bench runs are named by their plusargs (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Rings 100 cycles apart with each transmitter changing the local input half at its own frame start: the write window shrinks to 100 cycles and the rings carry inputs of different frames under one counter.
     - serious
     - Both transmitters read the half given by bit 0 of the counter of the frame they send; an idle transmitter takes the other's timing and counter.
     - test=skew, test=ringloss
   * - DR-2
     - Ring A leads by 500 cycles and locks first, the merge timeline trails A and ring B's lag never fits; counting that lead modulo 1,024 reads stale words.
     - serious
     - The merge starts when both rings lock or four frames after the first, follows the later ring and steps back once; leads are signed numbers from the flywheel counters.
     - test=skew
   * - DR-3
     - Ring B leads by 446 words and the reference ring A drops out; slot entries taken from transmitter B through a delay line belong to the wrong slots.
     - serious
     - The merge reads slot-table copy A on its own timeline on odd cycles.
     - test=ringloss
   * - DR-4
     - Five symbol errors in group 0 corrupt the header counter and shift every deskew write of the frame.
     - serious
     - A flywheel counter per ring, loaded only when group 0 decoded and two frames agree.
     - test=errors
   * - DR-5
     - A ring locks before firmware loads the slot table; random SRAM contents add noise to both rings and the outputs.
     - serious
     - A 512-cycle zeroing sweep after every line reset, with every port held as in reset.
     - test=resets, gate-level runs from random and all-ones starts
   * - DR-6
     - The base select logic reads only failure flags, synthesis removes the count fields, and the merge-rule revision exceeds 200 cells.
     - serious
     - The corrected-symbol counters count at the select logic's inputs, so every status field is used.
     - synthesis log excerpt in runs/, eco1 cell count
   * - DR-7
     - A zero shifted into a reset synchronizer resets the whole domain during scan shift.
     - serious
     - Under scan_mode each internal reset comes from its reset pin.
     - scan shift simulation of every chain on the final netlist
   * - DR-8
     - The slot entry is registered one cycle before the add, so the local input read returns too late.
     - minor
     - Both reads are issued at least six cycles ahead, plus wire stages.
     - test=table
   * - DR-9
     - A message armed between the two transmitters' windows goes out in different frames or on one ring only.
     - minor
     - The message is tied to the first frame counter that neither transmitter has started.
     - test=mailbox
   * - DR-10
     - A slot-table write just before a line reset takes effect and completes with an error; copies written in separate cycles differ.
     - minor
     - A one-entry write buffer lands in both copies in one free cycle; a line reset discards it.
     - test=table, test=resets
   * - DR-11
     - A delay field of 7 writes into the frame slot being read.
     - minor
     - 7 is taken as 6.
     - test=table
   * - R2-1
     - The fiber into node N1 on ring A is cut; N1 sends valid idle frames, N2 decodes them without failure and the base rule plays silence although ring B is good.
     - serious
     - A ring whose current frame carries the idle mark takes no part in the merge, for group selection and for the timeline; its frames are still forwarded with the mark.
     - test=ringloss
   * - R2-2
     - An uncorrectable codeword is passed on and re-encoded with valid parity, so the next node accepts wrong data.
     - serious
     - The recomputed parity of a failed lane is XORed with a fixed pattern that no correctable error pattern matches, so every later node also fails it.
     - test=poison, model tests
   * - R2-3
     - A short frame of local inputs or an output stall at a frame end shifts every later channel, since channels were known only by word order.
     - serious
     - Both local streams carry an 8-bit channel number; an offered output word is held until taken, even across a frame boundary.
     - test=local
   * - R2-4
     - With ring A cut before N1, an idle transmitter copying the other ring's timing doubles the skew downstream and starves the local input window.
     - serious
     - An idle transmitter starts its frames at the other transmitter's start plus the offset held while both rings were locked (TX_OFFSET, writable for a cold start).
     - test=ringloss, test=skew
   * - R2-5
     - A mailbox that follows the stream overwrites a message before firmware reads it; one that holds the first window blocks on ordinary control words.
     - minor
     - The first window word carries a mark; only marked windows whose groups decoded are captured, held until released, and the rest are counted as lost.
     - test=mailbox
   * - P-1
     - A link goes dead and the PHY delivers zero words. Zero codewords decode without failure, and for the four frames before the framer drops lock the base rule takes that ring's zero groups and plays silence.
     - serious
     - A frame whose corrected word 0 is not the sync word takes no part in the merge, like an idle frame.
     - model test ``test_dead_link_left_out_of_merge``, deskew unit bench
   * - P-2
     - A transmitter that forwards from the frame in which lock is declared sends local inputs and mailbox words under a frame counter that no header has checked yet.
     - minor
     - A ring's frames are used from the first frame after two agreeing headers have loaded the counter, its fifth sync.
     - every bench run checks the first forwarded frame
   * - P-3
     - The poisoned parity of a failed lane meets one or two more symbol errors on the next link; about 3.1% of such codewords then decode to a wrong codeword and the failure is no longer seen.
     - minor
     - None: the rate is that of the code itself for five or more errors, and the pattern was chosen to fail for any data when the link adds nothing.
     - ``scripts/poison_check.py`` (96.85% and 96.89% still fail with one and two extra errors)
