Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it.
They worked concrete cases through it and reported only faults they could show.
A second reading of the plan added cases R2-1 to R2-5, and the project's own work on the model, the RTL and the bench added P-1 to P-4.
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
   * - P-4
     - A ring left out after an overflow sends idle frames and returns still too far from the timeline. Its second wait counted no overflow, because the RTL ended a wait only when the ring lost its frame.
     - minor
     - Fixed in the RTL: a wait ends whenever the ring stops taking part, so every wait counts one overflow, as Deskew and merge states.
     - test=ringloss (ring B back from idle frames 1,100 cycles late, two overflows), model test ``test_return_from_idle_frames_is_a_new_wait``

Revision readings
-----------------

Each revision's specification had one review reading with no part in the change, given only the requirements and the changed text.
E1-1 to E1-10 come from the reading of eco1 and E2-1 to E2-12 from that of eco2; E1-11 was found while the eco1 bench was written.
Several concern the base text that the revisions rely on, and their fix stands in the base text.
Model tests and the unit bench named with a revision come with that revision's patch.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1-1
     - Nodes X and Y send in the same frame, and at node N ring A carries Y's message and ring B X's. A window over groups 8 and 9 is taken from A in group 8 and from B in group 9 on their counts, so the mailbox holds a message that no node sent.
     - serious
     - None in the RTL. The choice per group is the customer's rule, and holding one ring for a window needs the window's position, which merge_select does not see, while eco1 is held inside it within 200 cells. The specification states that each word comes from the ring of its group and that two senders in one frame collide under either rule, so firmware keeps to one sender per frame.
     - test=mailbox for one sender and a window over groups 8 and 9 (base rule); eco1 bench test=mailbox for two senders in one frame (group 8 taken from ring A and group 9 from ring B on their counts, and the mailbox holds words 0 to 3 of ring A's message and 4 to 7 of ring B's)
   * - E1-2
     - Ring A leads B by 1,100 words and is left out with one overflow, then B's fiber is cut. No rule says whether A takes over.
     - serious
     - A left-out ring waits and is checked at every frame boundary. When B leaves, no ring is in the merge, so the merge stops and restarts on A under the start rule four frames later.
     - test=skew (skew 1,100 cycles: ring A left out with one overflow, then ring B cut to zeros; STATUS bits 4 to 6 read zero and loc_out stays quiet until the merge restarts on ring A four frames after the first frame that follows the stop), model test ``test_empty_merge_stops_and_restarts_under_the_start_rule``
   * - E1-3
     - The timeline is on A while B is down, and B returns 1,100 words behind it. Whether B waits or the timeline jumps back to it is not said.
     - serious
     - B counts one overflow and waits. It joins, or the timeline steps back for it, at the first frame boundary at which it fits, and the timeline never jumps to a ring that does not fit.
     - test=ringloss (ring B back 1,100 cycles behind ring A's timeline: one overflow over a wait of several frames, no timeline move and loc_out kept on ring A; back again 300 cycles behind: one timeline move), model tests ``test_lagging_ring_that_does_not_fit`` and ``test_lagging_ring_waits_until_it_fits``
   * - E1-4
     - eco1 counts every group of each ring in the merge, the Register file every group that reaches the select logic. Ring B sends valid idle frames with 3 corrections per group while A carries the traffic.
     - minor
     - The Register file defines them once as the groups that the merge reads from a ring in the merge, for which STATUS bit 5 or 6 shows the ring. An idle, left-out or waiting ring adds nothing, and eco1 and eco2 refer to this.
     - test=errors with both rings in the merge, model tests ``test_idle_ring_is_left_out``, ``test_counters_and_status_as_base`` (eco1) and ``test_uncorrectable_flag_follows_the_merge`` (eco2)
   * - E1-5
     - When the timeline steps back, the stretch between the old and the new timeline is read twice, and counters, output words and a mailbox window act twice.
     - minor
     - None in the RTL, which holds the timeline at the frame boundary until the later ring is 8 words into the next frame. No position is read twice and the merge stays active, and the specification now says so.
     - test=ringloss (ring B rejoins 300 cycles later, one timeline move), model test ``test_lagging_ring_that_fits_rejoins_with_the_last_choice``
   * - E1-6
     - When the merge stops is not stated. Both rings lose lock and only A regains it. Whether A rejoins or restarts the merge, and what STATUS bit 4 shows in between, is open.
     - minor
     - The merge stops when no ring is left in it, or when the ring awaited in a step back drops out or arrives with another frame counter. STATUS bits 4 to 6 then read zero, and the merge restarts under the start rule no sooner than 1,023 cycles later.
     - test=ringloss (both rings down, then ring A alone), model test ``test_merge_restart_keeps_last_choice``
   * - E1-7
     - Both rings return together. The prose gives a rejoining ring its first group only with a lower count, while the table gives a tie to the last choice.
     - minor
     - Reworded. A ring that joins while the other is in the merge takes its first group only by ranking above the other's, and when both start the merge together, ties and double failures go to the ring taken last before the stop.
     - eco1 bench test=merge_rule (ties, a decoded group against a failed one, both failed with the last choice on A and on B, a rejoin with ties, ties to ring A after a line reset); tb/unit/merge_select_tb.sv; eco1 model tests
   * - E1-8
     - The first window group fails on both rings, the last choice is A, and the mark reads 1 on A and 0 on B. The base takes B and counts nothing, eco1 takes A and counts a lost message, so the two do not lose the same windows.
     - minor
     - The text keeps that the same windows are captured, and states that the mark comes from the ring taken, so MBX_EVENTS can count a different number of losses.
     - eco1 bench test=mailbox (first window group failed on both rings with the mark set on ring A alone, counted as lost with the last choice on A and not counted with it on B)
   * - E1-9
     - A marked window is lost when its groups failed on both rings, which is unclear for a window over two groups.
     - minor
     - Lost when any of its groups failed on every ring in the merge, and also when the merge stops in it.
     - test=mailbox (window failed on both rings in its last group, and in its first group only); eco1 bench test=alone for a merge stop in a window (ring B loses lock inside a marked window, which is counted as lost and not captured)
   * - E1-10
     - The counters are said to count groups rather than symbols and codewords, and the plan's eco2 sentence differs from the Interface on a clearing write.
     - minor
     - The Register file gives what each ring counter adds per group, and the plan follows the Interface (E2-1).
     - test=errors

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E2-1
     - A failed group meets a clearing write of UNCORRECTABLE_A in the same cycle and its count is lost. The Interface sets the flag, the plan only for failures that the counter counts.
     - minor
     - The RTL sets the flag from the group status, apart from the counter, and the plan now says so.
     - eco2 bench test=errors (counter clears in the cycle of the failed group leave the flag set)
   * - E2-2
     - 100 ns is 11.52 clk_line periods, 11 or 12 rising edges, and not the twelve cycles stated.
     - minor
     - Assertion clears both synchronizer stages and the domain at once, so no clock cycle is needed, and the flops need at most 4.2 ns at the slow corner. The 100 ns minimum stays as a margin, and both documents drop the cycle counts.
     - test=resets and tb/unit/register_file_tb.sv, at 100 ns and longer, none shorter
   * - E2-3
     - A read of 0x030 meets a set in the same clk_line cycle, and the counters have the same gap.
     - minor
     - A register read returns the value before an event of the same cycle, and the event shows at the next read. Stated once for every register.
     - eco2 bench test=errors (reads of UNCORRECTABLE_FLAGS and UNCORRECTABLE_A placed in the cycle of a failed group return the value before it, and the next read the value after it)
   * - E2-4
     - A failure between apb_psel and apb_pready of a clearing write can end with the flag at 0 or 1.
     - minor
     - Both outcomes are allowed, and a failure after apb_pready always sets the flag again. Stated once for every register.
     - eco2 bench test=errors (flag clears placed before, in and after the cycle of the failed group)
   * - E2-5
     - An access cut by rst_line_n has no stated outcome.
     - minor
     - It completes normally with data read before the reset, or with apb_pslverr high, and which one is free. The reset clears what a write changed.
     - tb/unit/register_file_tb.sv line reset trials with both outcomes, test=resets with rst_line_n in each line cycle of a read
   * - E2-6
     - Ring B is locked and forwarding but not in the merge, and one of its codewords fails. Whether it is counted and flagged is unclear.
     - minor
     - Neither. The flags take the groups of the ring counters, defined through STATUS bits 5 and 6 (E1-4).
     - model test ``test_uncorrectable_flag_follows_the_merge``
   * - E2-7
     - RC reads as read-clears, while a write clears these counters.
     - minor
     - Renamed WC, and a read leaves the counter unchanged.
     - tb/unit/register_file_tb.sv (CORRECTED_B reads the same after CORRECTED_A is cleared)
   * - E2-8
     - A line reset clears the flags, and 0x030 and 0x048 then read zero with nothing to show that a reset took place.
     - minor
     - No register records a line reset. Firmware finds one by reading back as zero a value it wrote (IRQ_ENABLE, MBX_WINDOW or a slot-table word), which it must watch anyway because the sweep zeroes the table. A bit that survives rst_line_n would sit on pclk, outside regs_bank, to which eco2 is held.
     - test=resets (MBX_WINDOW and SLOT_TABLE read zero after the line reset)
   * - E2-9
     - Where a line reset ends is not defined.
     - minor
     - It ends with the sweep, and every access that starts more than four pclk cycles later is served normally.
     - tb/unit/register_file_tb.sv (pslverr during the sweep, first access served within 400 ns of line ready), test=resets
   * - E2-10
     - The read data of an access that completes with apb_pslverr is not given.
     - minor
     - apb_prdata is zero.
     - tb/unit/register_file_tb.sv (read while the line domain is in reset)
   * - E2-11
     - The Reset section's list leaves out the flags.
     - minor
     - A line reset returns every register except ID to zero, the flags of eco2 included.
     - test=resets for the base registers; eco2 bench test=resets (rst_line_n clears both flags, presetn alone leaves them)
   * - E2-12
     - The width of CORRECTED_A, CORRECTED_B, UNCORRECTABLE_A and UNCORRECTABLE_B is not given.
     - minor
     - Bits 31..0, in the register table.
     - test=errors reads all 32 bits; tb/unit/register_file_tb.sv of eco2 for the wrap (the four counters forced near 2^32 - 1 and counted over it, with the flags)
   * - E1-11
     - Found while writing the eco1 bench: a ring cut to zeros in mid-frame keeps the sync found for that frame, and its all-zero groups decode with no correction, so under eco1 they are taken over the other ring's groups with corrections for the rest of that frame. Under the base rule the same holds for ring A only.
     - serious
     - None in the RTL: the all-zero word is a codeword, and the ring leaves the merge at the next frame's missing sync, as the specification says. The words of that frame after the cut are lost under either rule; the specification's eco1 subsection says so.
     - eco1 bench test=merge_rule (ring B cut to zeros in group 3 while ring A has one correction in each later group: the words of groups 4 to 8 reach loc_out as zero, and STATUS shows ring B out of the merge in the next frame)

Power changes of release 1.1
----------------------------

The power chapter of the specification had one review reading with no part in the changes, given the requirements and that chapter, with release 1.0's RTL to work the cases against.
It found PW-1 to PW-9; the wrappers' change was already in the RTL and was read as it stands.
For release 1.1, make equal-outputs ran every bench run on release 1.0's RTL and on release 1.1's and compared every output port at every clock edge, unknown bits included.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PW-1
     - The revision's stage puts a new register on the nearest leaf of its module's registers, and its walk to the clock source passes clock gates. If regs_bank's registers were gated, eco2's sticky flag could land on a leaf that opens only on APB writes, and a failed group with no write in that cycle would leave the flag at zero.
     - serious
     - A new register joins only a leaf behind the same clock gates as its module's registers, and regs_bank, which the revisions patch, keeps its free-running clock.
     - eco2's sign-off (its bench on the final netlist, test=errors, with the flags)
   * - PW-2
     - The merge's choice for a group is registered while the group's first word is in stage 3, and a ring can leave the merge up to that cycle. Reading only the chosen ring from offset 3 would take word 3 from the old choice when ring A fails a lane in the next group.
     - medium
     - Offsets 0 to 3 of every group are read from both rings and later offsets from the ring in the choose_b register alone, so eco1's rule, inside merge_select, needs no change.
     - make equal-outputs (test=errors, test=poison, test=ringloss); eco1's bench (test=merge_rule)
   * - PW-3
     - The estimates add to 16.2 mW, 1.2 mW under the goal, while the merge's saving is at most 2.7 mW at the workload's read rate, and each gate costs 1.7 uW.
     - medium
     - The savings are measured on the routed block by sign-off's power check after each change, and the chapter gives the measured figures.
     - the power check of each step's run (Power chapter table)
   * - PW-4
     - With scan_mode on the test enable every gate is open in capture too, so a stuck-at fault on logic that feeds only a gate's enable escapes a scan test.
     - medium
     - Release 1.4 puts scan_en on the test enable, so every gate passes the clock while the chains shift and follows its functional enable in capture. That change had a review reading of its own (CG-1 to CG-7).
     - make scan-capture and scan-capture-final (56 gates seen closed and open, 85 proved unable to show a closed state, CG-2), make scan-enable-timing (CG-5)
   * - PW-5
     - Keeping the load condition as a hold mux in front of a gated register would put logic between an SRAM and its read register, which the read path's 1.0 ns does not allow, and adds 512 muxes to the syndrome holding registers.
     - medium
     - The hold stands where the register's input toggles while the gate is closed. The wrappers' read-data registers, the mailbox words and the error tables take an input that is steady while their gate is closed, and keep none.
     - equivalence of the final netlist; make equal-outputs
   * - PW-6
     - Registers that step every cycle with no load condition (key solver, root search, corrector terms, paired counters) take other values in idle cycles once gated by their unit's activity, so the new RTL's registers differ from release 1.0's.
     - medium
     - A gated register may differ inside the block only where no output reads it. Every output port is compared with release 1.0's at every clock edge in all eleven bench runs.
     - make equal-outputs
   * - PW-7
     - Read literally, "a port is enabled only in a cycle whose data is used" lets the equalizer's write-back of zeros be dropped, and a channel dropped and then undropped would play its old word eight frames later.
     - minor
     - The rule holds for reads. Every write stays: the sweep, the write-back of zeros, the clearing after a stop and the APB writes of the slot table.
     - make equal-outputs (test=table)
   * - PW-8
     - Synthesis had already removed the read-data registers of write-only ports, so the wrappers' change saves nothing there, and the codeword buffer's port B, read every cycle, gains nothing from its gate.
     - minor
     - The chapter says so; the saving comes from the single-port and deskew read ports.
     - power check
   * - PW-9
     - The 3.0 mW estimated for the decoders needs about 40% of lane groups in the workload to carry no error, which the chapter does not state.
     - minor
     - The decoders' saving is measured, not estimated.
     - power check

Spare cells and metal-only revisions of release 1.2
---------------------------------------------------

The specification's Spare cells chapter, the spare and eco stages and the revisions' frozen tables had one review reading with no part in the change, with the placed and routed base and both revisions to work the cases against.
It found SP-1 to SP-14.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - eco2's new registers take their reset from _01896_, the line-reset scan mux that feeds every clk_line reset through repair buffers. The walk to a leaf passed only cells named reset_tree_*, found none, and left both spare flops on the mux output without a message, which cost 0.10 ns on the block's worst recovery path.
     - serious
     - The walk passes any buffer down to the nets that reach reset pins, takes the nearest with room, logs it and stops the stage when none has room.
     - eco.log of each revision names the leaf; sign-off slack (recovery) of eco2
   * - SP-2
     - A revision made on another revision's layout would take spares that the first already uses, since the pool took every spare_* cell, and would unhook their nets.
     - serious
     - The pool takes only spares whose inputs are all on tie nets and whose outputs are open. A revision with both changes has not been built, and the chapter no longer implies that one exists.
     - none for a layered revision (listed as open)
   * - SP-3
     - The spare layouts had not been signed off in full when the review was made.
     - serious
     - Sign-off of the base and both revisions in the release run.
     - run release-1.2
   * - SP-4
     - The clock leaf of a new register was taken from the first register of its module, whatever its clock; in u_regs that could be a pclk register.
     - moderate
     - The leaf comes from registers of the module on the clock that the patch gives. The patch carries no clock gate, so a gated new register would still take the gating of the first such register.
     - sign-off equiv (clocks) of each revision
   * - SP-5
     - The scan enable of a new register joined its chain neighbour's scan-enable net without a look at its load, which took two nets of eco2 to nine loads, over the fanout limit of 8.
     - moderate
     - The scan enable takes the nearest leaf of the scan-enable tree with room.
     - sign-off electrical of eco2; eco.log
   * - SP-6
     - 37 of 108 general points hold no cluster, because the halo test takes the cluster's box at the point only, and about 12% of the registers lie more than 108 by 113.4 um from a cluster; the worst is 553 um away.
     - moderate
     - None in this release. The chapter now gives the coverage as measured; points along the macro faces would fill the gaps.
     - none (listed as open)
   * - SP-7
     - The set has no clock gate, no tie-high cell and one XOR, XNOR and multiplexer a cluster, and a gate whose spares have run out stops the stage instead of being built from others.
     - moderate
     - None in this release; both revisions need none of these. A constant one can be taken from an inverter on a tie cell.
     - none (listed as open)
   * - SP-8
     - The router reroutes nets whose pins did not change, clock leaves among them, so the clock tree is frozen in its cells and places only.
     - moderate
     - The changed nets are routed from a layout in which every other net is special wiring, so that only they and the nets that pass over a changed cell are routed again.
     - make mask-changes and sign-off frozen (nets_rerouted) of each revision
   * - SP-9
     - The revisions' hold stage only times the block, and nothing puts a spare delay cell on a hold miss.
     - moderate
     - None in this release: both revisions meet hold with no repair.
     - sign-off slack and make hold-paths of each revision
   * - SP-10
     - Records and the chapter named results older than the layouts and a check that stood on another branch.
     - minor
     - The check is merged and the records are written from the release run.
     - run release-1.2
   * - SP-11
     - The Scan chapter gave 988 registers a chain; the base has seven of 991 and one of 990, and eco2's chain 4 has 993. Unused spares should be tied faults for the pattern generator.
     - minor
     - The chapter gives the counts and says that the tester takes each revision's own chain table, which the hand-off now holds.
     - make scan-sim-final of each revision
   * - SP-12
     - A spare can be far from a source that already has a nearer buffered copy (eco2 loads u_rx_a.u_output.locked over about 480 um), and stronger drives are mapped to drive 1 with no later repair.
     - minor
     - None: slew, load and setup pass with margin.
     - sign-off electrical and slack of each revision
   * - SP-13
     - A register held by a spare flop carries the spare's name, so tools that look for the register by name miss it.
     - minor
     - The hand-off of each revision holds chiloe_fmx_spares_used.tsv, which names the spare of every patch cell.
     - make REVISION=eco2 handoff
   * - SP-14
     - Every revision changes Metal1 to Metal5 and Via1 to Via4; the frozen tables hold only TopVia1 and TopMetal1, and the Metal5 straps are left to make's supply check.
     - minor
     - None: the changed nets' own Metal5 wires change with them. The supply check holds every supply shape.
     - make supply-check of each revision

The stepping eco3 of release 1.3
--------------------------------

eco3 carries eco2's change and then eco1's on eco2's final layout, which changes how the eco stage and make signoff are used.
The sources, the patch and eco stages, the frozen table and the sign-off schedule had one review reading with no part in the change, with the built base, eco1, eco2 and eco3 and release 1.2's build to work the cases against.
It found C3-1 to C3-8.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C3-1
     - The composing-patch check only looked for a rejected hunk's added lines in the copy. A rejected hunk that only deletes, one whose text stood elsewhere in the file, and a hunk for a missing file all passed, and a composing patch could carry changes that no patch left out.
     - moderate
     - Each hunk of a composing patch must make exactly the changes of a rejected hunk, every rejected hunk must have one, and a hunk for a missing file stops the copy.
     - tests/eco/test_eco_source.py
   * - C3-2
     - eco3's patch read eco2's build as plain files, so with eco2's patch edited and only eco3 rebuilt, the patch was taken against an old eco2 and still verified.
     - minor
     - eco3's patch stage first compares eco2's copied sources with a fresh copy and stops if they differ, and then brings eco2's layout up to date.
     - a run by hand with one line added to eco2's copied regs_bank.sv, which stopped the stage
   * - C3-3
     - make signoff ran four sign-off runs at once, each with a process of about 7 GB, where three had already needed most of the machine's 48 GB.
     - moderate
     - eco3 is judged after eco2, with its layout built beside eco2's sign-off, so three sign-off runs share the machine at any time; the run records its memory peak.
     - run release-1.3 (memory.tsv)
   * - C3-4
     - The memory sampler kept running after an interrupted make signoff.
     - minor
     - It stops with the shell that started it.
     - a run by hand whose shell exited at once
   * - C3-5
     - If a later stepping left a spare-held cell of an earlier one dead, that spare would be free by its pins while the map still named it, so the next stepping would stop on it.
     - minor
     - None in this release; no stepping removes a spare-held cell. The stage stops with the refusal message in that case.
     - a run by hand with a spare planted in eco2's map, which stopped the stage (listed as open)
   * - C3-6
     - The report of spares left never failed and did not follow changes of the plan or of eco2's take.
     - minor
     - It fails when the region lacks a change like eco2, and takes both as prerequisites.
     - tests/spares/test_spares_left.py
   * - C3-7
     - Comments, the README and the mask report named release 1.1 as the reference and the base as every start.
     - minor
     - The text names release 1.2 and the layout each report starts from.
     - make REVISION=eco3 mask-changes
   * - C3-8
     - The shared scripts changed, so eco1 and eco2 are built again, and nothing showed that they came out as in release 1.2.
     - moderate
     - make release-compare builds release 1.2 and compares the base's, eco1's and eco2's GDS layer by layer and their spares, rerouted nets and mask changes.
     - make release-compare in run release-1.3

The reading also worked through eco3's merge path, which is 0.37 ns slower than eco1's on the base: eco3's synthesis maps the merge rule into or2, a21o, nor2b and nand2b cells, which the spare set builds from two cells each, so the path passes ten spare gates instead of six.
It meets setup with +0.118 ns at sign-off without repair (run eco3-trial), and is listed with the open items.

Clock gates in capture, release 1.4
-----------------------------------

Release 1.4 puts scan_en on the test enable of the 141 clock gates, so every gate passes the clock while the chains shift and follows its functional enable in a capture cycle, and scan_mode reaches only the bypass muxes of the two reset synchronizers.
The RTL change, the constraints, the layout scripts, the checks, the benches and the documents had one review reading with no part in the change, with the base built at commit 9e27f26 (placed, routed and final netlist) to work the cases against.
It found CG-1 to CG-7.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - The floorplan and scan target check holds the scan-enable tree to every sg13g2_slgcp_1 in the DEF, and the base now carries 137 spare clock gates with their pins tied. On the placed base ``make targets`` fails with ``scan_en reaches 7926 of 7926 scan flops and 141 of 278 clock gates``, so the CI step of the floorplan and scan targets fails.
     - serious
     - In scripts/check_floorplan.py, leave the spare gates (names spare_*) out of the gates that the tree must reach, and hold their test enables to spare tie nets as the spare flops are held. A copy with that change passes on the same DEF (141 of 141 gates).
     - make targets
   * - CG-2
     - The scan capture check traces the clock pin of every gate to a clock port, and stops at the first spare gate with ``clock net spare_00_00_tie_6 is driven by spare_00_00_tielo_6 (sg13g2_tielo), no buffer, inverter or clock gate``. make scan-capture fails on the placed base before any pattern (0 passed, 1 failed), and with it the CI step after placement and sign-off's scan-capture-final.
     - serious
     - In clock_structure of scripts/scan_capture.py, skip the unused spare gates, whose clock, enable and test enable are tied low and whose output is open. A copy with that change passes on the same netlist with the figures of run capture-place (42 passed, 56 of 141 gates covered, 85 proved).
     - make scan-capture, make scan-capture-final
   * - CG-3
     - The register file's unit bench connects ``.scan_en`` to both reset_sync instances, whose port is still scan_mode, and Verilator stops on PINNOTFOUND at lines 121 and 128 of tb/unit/register_file_tb.sv. make register-file-unit runs no test, and eco2's copy, whose patch leaves those lines alone, fails the same way, so E2-2, E2-5, E2-7, E2-9 and E2-10 lose the bench that covers them.
     - moderate
     - In tb/unit/register_file_tb.sv, declare ``logic scan_mode = 1'b0;`` beside scan_en and connect ``.scan_mode(scan_mode)`` on u_line_reset_sync and u_apb_reset_sync. u_regs keeps ``.scan_en(scan_en)``.
     - make register-file-unit, also with REVISION=eco2
   * - CG-4
     - No document gives the phase of pclk against clk_line in shift and capture, or a time for scan_en. The shift constraints raise both clocks together, while the shift and capture simulations run pclk 10 ns behind clk_line. With pclk 10 ns behind and scan_en changing within its 10 ns budget after clk_line's edge, scan_en reaches the test enables of u_regs.u_apb.u_hold_gate and u_reply_gate 1.25 ns (fast) to 13.43 ns (slow) after that edge, across their clock edge at 10.14 to 10.33 ns. An edge ahead of it closes both gates and turns the 94 pclk registers to capture at pclk's last shift edge, and one at it clips hold_clk or reply_clk (-3.244 ns against the gate's setup at the slow corner).
     - moderate
     - The Scan section of the integration notes states that both clocks rise together in shift and capture, and that scan_en changes 0 to 10 ns after that edge, as the shift constraints and make scan-enable-timing take it. A tester that must delay pclk changes scan_en only after the later edge.
     - make scan-enable-timing for clocks in phase, none for a delayed pclk
   * - CG-5
     - No sign-off mode times the edges of scan_en, since the functional mode holds it low and the shift mode high. Every gated clock depends on the setup and hold of its test enable, which the base meets with 0.518 ns of hold at the fast corner, and nothing would report a later layout or a revision's new scan-enable loads that lost it.
     - minor
     - make scan-enable-timing frees scan_en in shift within the scan port budget of both clocks and times every test enable and working scan enable of the routed block at both corners. make signoff and make signoff-revision should take it as a prerequisite, beside scan-capture-final.
     - make scan-enable-timing, which the base at 9e27f26 passes and release 1.3's base fails with all 141 test enables off scan_en, as does a budget of 37 ns with 59 gates failing by up to 1.818 ns
   * - CG-6
     - The comment over --hold-low in scripts/eco_patch.py says that scan_mode stays free because it selects the clock gates' test enable. The test enable is now scan_en, which the patch holds low, so the patch's verification sees every gate on its functional enable and never in shift.
     - minor
     - The comment says that scan_mode stays free for the reset bypass, and that scan_en, held low, is also the test enable of every gate, so a patch that adds a clock gate needs the eco stage to join its test enable to the scan-enable tree, as it joins a new flop's scan enable.
     - none (comment)
   * - CG-7
     - The README's open items still say that the clock gates take scan_mode on their test enable, as the architecture asks, so that a fault on logic that feeds only an enable is not covered (PW-4). The architecture asks for scan_en, and the capture check covers 56 gates and proves the other 85 unable to show a closed state.
     - minor
     - The item gives what the capture check leaves open, that the closed state of the 85 self-holding gates cannot be seen in a capture, so an enable of theirs stuck at one escapes scan patterns.
     - none (document)

The fixes of CG-1 to CG-6 are in commit b376473, as each row proposes, and CG-7's in the README of commit bf05527; make targets, make scan-capture, make register-file-unit and make scan-enable-timing pass on the base after them.

The reading found nothing in these cases, on the base built at 9e27f26.
At the last shift edge and at the capture edge scan_en meets the 141 test enables with +25.182 ns of setup (slow) and +0.518 ns of hold (fast, u_equalizer.u_bank_2.u_read_gate), and the 7,926 scan enables with +25.142 ns and +0.289 ns (make scan-enable-timing).
Its latest edge reaches a gate 15.22 ns after the clock edge, while the gate's clock stays high until at least 20.1 ns, so the gate's latch is closed when the edge arrives and takes it only while GCLK is low. No edge falls into a latch's setup and hold window, and no gated pulse is clipped or added.
The scan-enable tree has at most 8 loads a net and up to seven buffers below the port, with 0.870 ns of slew at the worst test enable and 1.458 ns at the worst scan enable against a limit of 2.507 ns, and no slew, load or fanout violation on the tree.
All 141 test enables are on it, on 110 leaf nets, 109 of which also drive flops, and the eco stage's leaf search finds the 1,104 leaf nets with flops, 181 of them with room, and never offers the one net with gates alone.
Chain 7's lockup latch is clocked by the gated clock of u_equalizer.u_bank_3's read registers, so in a capture with read_q low it stays open and passes read_data[31]'s held bit, which u_regs.u_apb.hold_data[21] takes at the first shift edge. With the hold checks between the two clocks put back, the latch meets +20.787 ns of hold to hold_data[21] and read_data[31] +0.288 ns to the latch.
The enables of 30 gates (28 on rst_line_n, 2 on presetn) include their unit's reset and so follow the reset pin through the bypass mux in scan mode. With a reset pin driven 0 to 10 ns after its clock in capture they meet +20.891 ns of setup and +0.846 ns of hold, and a reset asserted in capture clears the registers behind them through their reset pins whatever the gate does.
Every other reset pin of a flop is tied, comes from one of the two bypass muxes or, at the synchronizers' own stages, from the pin, and no enable or test enable has a path from any of the 704 SRAM outputs, so no gate enable is unknown in capture.
The 22 SRAM clock pins hang on free-running clk_line nets, as make clock-tree counts them on the final DEF, and the wrappers gate only their read-data registers.
Equivalence of the placed netlist with scan_en held low passes, and fails at the 141 gates on a placed netlist written before the change, so holding scan_en low hides no gate left on scan_mode.
The other unit benches pass (deskew and equalizer, tx_encoder, slot_table, local_in, tx_ring), and of the older proofs select_wrap, mailbox_sent and framer_sync pass while apb_ready and local_read fail as listed.

The reading did not work eco1's setup miss on its merge path since the change (-1.746 ns on the base with the spare changes), which the record of the spare clusters at blocked points gives and leaves open, nor eco2 and eco3 on the new base.
A capture at speed, which no document asks for, and tb/unit/rx_decoder_tb.sv, which has no run script, were not tried.
The reset, lockup and delayed-pclk figures come from constraints written for this reading and not committed.


Port repairs
------------

The repair of seven port faults (``runs/port_faults.rst``) changed four parts of the architecture: the equalizer's banks and stream, the transmitters' frame starts and offset register, the transmit mailbox's outcome, and the deskew's lead sampling and start.
The plan, the Interface chapter and the RTL at be5ed79 had one review reading with no part in the change, which worked cases through each part by hand and in unit simulations.
It found EQ-1, MB-1 and PL-1.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EQ-1
     - The Interface chapter promised one channel a cycle while loc_out_ready is high. All 2,048 slots dropped into channels 4k at delay 0 and loc_out_ready low for the first 150 cycles of a stream: past the 288 write-free cycles the bank-0 channels are read only in parity cycles, the stream waits 2,046 cycles with ready high and 48 words fall to EQ_DROPS. No word is wrong.
     - medium
     - Each bank reads its own channels into a queue of eight words whenever a write and the zeroing leave it free, so every group end puts 32 channels ahead of the stream. Every stream is whole while the neighbor holds loc_out_ready high in at least 40 of any 240 consecutive cycles (plan, Equalizer bandwidth).
     - port_cases (eqslow)
   * - MB-1
     - A transmitter reports its window sent when the last window word reaches the select stage. Transmitter A idle, the message tied to its frame 2 with the window at control word 0 (frame word 2,128, group 8), and A's first used frame restarting its read stage at frame word 2,145: the window leaves, mbx_sent pulses, but group 8's parity (words 2,152 to 2,159) never does, so the next node fails group 8 on ring A while IRQ_STATUS bit 2 reports the message sent on both rings.
     - low
     - The window counts as sent at the last parity word of the group that holds its last word, and a frame start before it is a miss.
     - port_cases (mbxcut), mailbox_tx unit bench
   * - PL-1
     - The plan counted at least 352 cycles a frame in which a table write can land. A write needs every reader idle on both copies, and the merge reads copy A in every odd cycle of its range, so only about 176 are sure; the transmitters' free even cycles need not overlap at a skew near 1,000 cycles.
     - low
     - The plan gives at least 176 cycles; a write still lands within one frame.
     - document

The cases with no fault, worked with their figures: the equalizer's write-free window of 288 cycles (control word 0 at frame word 2,128, audio slot 0 of the next frame at 2,416), the stream's last word 259 cycles in and the zeroing done 32 cycles before a delay-6 write, 2,176 of 2,400 cycles of the busiest bank, no write to a slot while it streams, the clear after a stop done before the 1,023-cycle hold-off; every transmitter start 14 cycles ahead of its sync word, also at a counter reload, a lock loss and a change to forwarding, the shortest frame one word and no sync interval over 2,400 cycles, the follow delay of 1 to 2,400 cycles; the mailbox at counters far apart (dropped in the next cycle), at jumps and step-backs, at a lock loss on the tied counter (sent in the idle frame) and with words in flight; the deskew's lead sampled at offset 4 equal to offset 8's in every case, the 1,015-word limit at 1,047 cycles, and 10,692 unit runs of starts, late locks, takeovers and returns at skews of 0 to 1,100 cycles.

Stream queues and window group
------------------------------

The mends of EQ-1 and MB-1 changed the equalizer's reads (a queue of eight words per bank) and the transmitters' sent rule (the end of the window's codeword group).
The plan, the Interface chapter and the RTL at e245724 had one review reading with no part in the change, which worked cases through both in the unit benches of the equalizer and of the transmit mailbox.
It found EQ-2 and MB-2.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EQ-2
     - The chapter promised one channel a cycle for the whole stream while loc_out_ready is high. All 2,048 slots dropped into channels 4k at delay 0 and loc_out_ready low for the first 250 cycles: the stream then waits on bank 0 between group ends, 1,226 cycles with ready high and no word offered, and ends 1,730 cycles in. Every stream is whole and no word is wrong.
     - medium
     - The chapter promises one channel a cycle in the first 288 cycles only, and gives the wait for a crowded bank after them.
     - document
   * - MB-2
     - An upstream header that jumps within the tied frame: a window in group 8 is reported sent although ring A carried it under counter 5124 and ring B under 5087. The rule before the mend behaves the same way.
     - low
     - Open.
     - review simulation only

The cases with no fault, worked with their figures: a table crowding bank 0 at delays 0, 7 and mixed against a run of 40 ready cycles in every 240 at 120 phases and 300 random patterns of 40 in 240, no stream cut and the latest end 1,906 cycles in against the cut at 2,400, the first cut at runs of 30 ready cycles; tables that alternate banks 0 and 1 in stretches of 8 to 464 slots, no cut and the latest end 1,902 cycles in; merge stops at every frame word from 1 to 2,399 with the queues full and reads in flight, no wrong word after the restart; the zeroing uninterrupted in its first 256 cycles, 32 before a delay-6 write; a cut stream's sent words and EQ_DROPS adding up to 256; windows ending in groups 8 and 9, realigns and re-arms with flags in flight, and a cut before the group's last parity word always a miss.
