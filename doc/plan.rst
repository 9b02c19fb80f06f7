Chiloe-FMX design specification
===============================

Chiloe-FMX is the fiber-ring channel multiplexer of the stage-rack interface chip.
It decodes two redundant rings that run in opposite directions, forwards each ring to the next node with the local channels added, and delivers the dropped channels to the converter-port neighbor at a common fixed latency.
It is one flat block in IHP SG13G2, clocked by clk_line at 115.2 MHz, with 57,546 placed cells in release 1.2, 2,917 of them spare and tie cells (54,451 in release 1.1, 50,600 in release 1.0), and 15 SRAM macros of 512 x 32 bits.
The RTL is frozen: from here on an RTL change needs a reason from a report, a review or a failing test, and the revisions are patches on a copy.
What is seen at the ports and registers is specified in the Interface chapter; this chapter gives the structure, the budgets and the physical plan.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - unit
     - instance
     - function
   * - rx_decoder
     - u_rx_a, u_rx_b
     - port register, framer, flywheel counter, syndromes, key-equation solver, root search and Forney, codeword buffer, correction
   * - deskew_merge
     - u_deskew
     - deskew buffers, group-status FIFOs, merge timeline, merge_select, slot-entry reads for the drop path
   * - ring_tx
     - u_tx_a, u_tx_b
     - slot-table and local-input reads ahead of the word, add-drop, mailbox insertion, four encoders, idle frames, port register
   * - equalizer
     - u_equalizer
     - delays each dropped channel by its table delay and streams the local outputs
   * - local_in
     - u_local_in
     - two frames of 256 local inputs, ping-ponged by frame counter parity
   * - slot_table
     - u_slot_table
     - two copies of the slot table, reader phases and the host write buffer
   * - register_file
     - u_regs
     - APB3 slave, crossing to clk_line, registers, counters and the control mailbox
   * - line_init
     - u_line_init
     - zeroing sweep after each line reset

Each ring runs rx port register, framer, syndromes and codeword buffer write, solver, buffer read and correction, add-drop, encoder and tx port register.
The corrected payload of both rings also enters the deskew buffers.
The merged stream feeds the equalizer and the receive mailbox.
Local inputs enter the local input buffer and are added by both transmitters.

Latency plan
------------

The hop latency is fixed at 310 cycles, independent of the error pattern, against the limit of 320.
Cycles count from the cycle in which a group's first word sits in the rx port register.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - cycle
   * - last word of the group written, syndromes final
     - 241
   * - four lane slots of at most 12 cycles, then the last root search
     - 242 to 301
   * - codeword buffer read of word 0
     - 303
   * - corrected word registered (corrected stream)
     - 306
   * - add-drop, encoder, tx port register
     - 310

With KES_PER_RING = 1 one solver slice serves the four lanes in turn, so the solver is busy 60 of every 240 cycles.
The codeword buffer is read about 303 words behind its write pointer, well inside its 512 words.
The 10 cycles left to the limit are the margin for wire stages that placement may ask for.

Sizes and margins
-----------------

Deskew coverage.
The deskew buffer of each ring holds 1,024 payload words, and the merge reads 8 words behind the later ring, so the earlier ring may lead by 1,015 payload words.
A frame of 2,400 cycles carries 2,320 payload words and 80 parity words, so 1,015 payload words span at least 1,015 + 4 x 8 = 1,047 cycles (9.09 us).
The largest path difference of the requirements is 8.9 us, or 1,025 cycles.

Local input window.
With the transmitters at most 1,059 cycles apart, half h is writable for at least 2,400 - 1,059 = 1,341 cycles of every frame, and 256 words need 256 of them.

Equalizer bandwidth.
Channel c of each frame slot lies in bank c mod 4, so every slot spreads over all four banks.
The 288 cycles from control word 0 of frame n to audio slot 0 of frame n + 1 carry no writes, whatever the slot table.
In them the words of the slot that frame n has just left are zeroed, one per cycle from channel 255 down and ahead of the stream's reads of the same bank, and the zeroing ends 32 cycles before a delay-6 write can reuse the slot.
Each bank reads its own channels of the streamed slot in order into a queue of eight words whenever neither a write nor the zeroing takes it, and the stream takes channel c from the queue of bank c mod 4.
With loc_out_ready high the stream of frame n + 1 offers one channel per cycle and ends 259 cycles in.
Past the 288 cycles a bank that takes every write is free only in the eight parity cycles at the end of each group, and every bank is free in those cycles whatever the slot table.
After each group end every queue therefore holds the next eight words of its bank, and the stream can send 32 channels without a wait.
Groups 0 to 7 of frame n + 1 end 511 to 2,191 cycles into the stream, 240 cycles apart, and the stream is cut at 2,400.
A neighbor that holds loc_out_ready high in at least 40 of any 240 consecutive cycles takes at least 37 channels in the first 288 cycles, in which every word is offered in time, and at least 31 more by the first group end, since the queues then hold 32 channels ahead.
It takes 32 more after each of the next seven group ends, 292 in all, so the stream ends before the last group end.
Each frame the four banks see at most 2,048 writes, 256 reads and 256 zero writes in 9,600 bank cycles.

Slot-table bandwidth.
Each reader needs one table word per two cycles, on its own phase: the transmitters on even cycles, the merge on odd cycles.
A host write lands in the first cycle that no reader uses on either copy.
The merge reads copy A in every odd cycle of its table range, so only the odd cycles among its 352 words without a table read are sure to be free on both copies, at least 176 a frame, and a write waits less than one frame.

SRAM read path.
At the slow corner a macro's read data appears 6.4 to 6.9 ns after the clock.
With 8.68 ns, 0.26 ns of uncertainty and 5% derate, about 1.0 ns remains for the wire and the setup of the register at the macro's pin edge, so no logic stands between the macro and that register.

Port budgets.
The ring PHY ports have 5.64 ns of input and output delay, which leaves 8.68 - 5.64 - 0.26 = 2.78 ns between the south pins and the first and last flops.
The port registers are therefore placed within 100 um of their pins.

Cell count
----------

The requirement estimates about 31,000 placed cells.
Synthesis gives 38,512 standard cells (2,052 of them buffers that the layout removes), and the routed base holds 51,390, with the size parameter at its smallest (KES_PER_RING = 1).
The table below counts the base of signoff-full5. The base of release 1.0, timed with sign-off's Liberty and with the deskew fix P-4, has 38,584 synthesized and 50,600 placed cells with the same 7,906 registers (run release-1.0), and it was not counted by unit.
Release 1.1 adds 97 clock gates, the decoders' hold muxes and the gates' enable logic, for 41,681 synthesized and 54,451 placed cells with 7,926 registers (run release-1.1).
Release 1.2 keeps the synthesized netlist and adds 2,122 spare cells and 795 tie cells; with the hold target's 503 delay cells (run hold-1.1-setting against spare-base-1) and less repair elsewhere on the new placement, the block holds 57,546 placed cells, 3,095 more than release 1.1 (run release-1.2).
Each cell is counted to the unit of the registers that it feeds (scripts/unit_picture.py); the clock, reset and scan-enable trees and the port buffers stand apart.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - synthesized
     - registers
     - placed
   * - decoder A, decoder B
     - 10,082, 10,076
     - 1,726 each
     - 11,561, 11,617
   * - deskew and merge
     - 3,873
     - 920
     - 6,398
   * - transmitter A, transmitter B
     - 3,455, 3,449
     - 623 each
     - 3,808, 3,816
   * - equalizer
     - 1,240
     - 299
     - 2,140
   * - register file
     - 5,065
     - 1,569
     - 5,357
   * - local input
     - 467
     - 151
     - 888
   * - slot table
     - 765
     - 254
     - 1,807
   * - line initialization and reset synchronizers
     - 40
     - 15
     - 70
   * - clock, reset and scan-enable trees, port buffers
     - 0
     - 0
     - 3,928
   * - total
     - 38,512
     - 7,906
     - 51,390

The estimate is exceeded because each decoder runs four lanes of syndromes, root search and Forney correction at one word per cycle, with the solver's locator tables, and the register file holds 1,024 mailbox flops.
The layout adds tie cells for the 2,706 registers without a reset (every flop of the kit has a reset pin), wire and fanout buffers across the 2.6 mm die under the kit's fanout limit of 8, hold cells mostly on scan shift paths, and three trees of some 1,000 leaves each (runs/cell_budget.rst).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 40 8 30

   * - use
     - instance
     - type
     - access
   * - codeword buffer
     - u_rx_a.u_codeword_buffer, u_rx_b.u_codeword_buffer
     - 2P
     - write every raw word, read 303 behind
   * - deskew buffer
     - u_deskew.u_buffer_a0, a1, b0, b1
     - 2P
     - each ring writes its payload words, the merge reads both
   * - local input buffer
     - u_local_in.u_buffer
     - 2P
     - transmitter A on port A, B on port B, writes on the free port
   * - slot table
     - u_slot_table.u_table_a0, a1, b0, b1
     - 1P
     - copy A for transmitter A and the merge, copy B for transmitter B
   * - equalizer
     - u_equalizer.u_bank_0 to u_bank_3
     - 1P
     - writes from the merge, reads and zero writes by the stream

The two-port macros are RM_IHPSG13_2P_512x32_c2_bm_bist and the single-port ones RM_IHPSG13_1P_512x32_c2_bm_bist.
They sit behind the wrappers sram_2p and sram_1p, which tie the BIST inputs off, tie A_DLY and B_DLY to 1, set every byte mask bit and register the read data at the pin edge.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - clock
     - period
     - source
     - loads
   * - clk_line
     - 8.68 ns
     - south edge, center
     - almost every register and all macros
   * - pclk
     - 20 ns
     - east edge
     - APB front end only, asynchronous to clk_line

In scan shift both clocks run at 40 ns.
clk_line is one balanced tree.
The PHY port registers of both rings (64 per ring) must agree within 0.6 ns, with at most 3.0 ns of insertion delay at every corner, and the macro clock pins must not arrive later than the registers that capture their data.
Clock gates are instantiated through the clock_gate wrapper around sg13g2_slgcp_1, with scan_en on the test enable, for every register group that holds its value in most cycles (see Power).
The SRAM clock pins join the tree after it is built, on the nearest net with room one level or more above the leaves of their read registers; a pin whose net is driven from more than 500 um away takes a clock buffer of its own beside it, since a pin 626 um from its driver had 0.78 ns of clock slew against the macro's limit of 0.60 ns.

Crossings between pclk and clk_line use two-stage synchronizers (sync_bit) for the request, the acknowledge, the line-ready indication, the interrupt level and each reset indication.
The address, data and read data are held stable while the synchronized control signal that qualifies them is in flight, and are bounded in the constraints by one clk_line period with no hold check.
In functional mode scan_in and scan_out carry nothing and have no budget, so they too are bounded by one clk_line period with no hold check.
The equivalence proof of the placed netlist against the RTL, with scan_en held low, shows that they then reach no functional register; in shift mode they keep their port budgets and hold checks.

Resets
------

rst_line_n and presetn are asserted asynchronously and released through reset_sync, two stages on the domain's own clock.
Under scan_mode each internal reset is taken from its reset pin in place of the synchronizer output, so shifting through the synchronizer resets nothing.
Assertion clears both stages at once and, through the second, resets the domain, so the reset length counts no clock cycles.
The other domain learns of a reset from an indication that outlasts the pulse.
apb_alive stays low for at least two pclk cycles after presetn is released, which clk_line samples at least four times, and line_alive stays low until the sweep after rst_line_n has ended.
The length required at the pins, given in the Reset section of the Interface chapter, therefore only has to cover the flops' minimum reset pulse, at most 4.2 ns at the slow corner, which it does with a wide margin.

Floorplan
---------

The outline is a rectangle of 1.3 to 1, long side south, at 45% utilization of standard cells and macros over the core.
The 15 macros cover 7 x 685.49 x 219.77 + 8 x 416.64 x 191.34 um2, or 1.692 mm2.
The synthesized netlist at RTL freeze adds 0.700 mm2 of standard cells, so 2.392 mm2 at 45% asks for a core of 5.316 mm2.
At 1.3 to 1 that is a core of 2,628.96 x 2,022.30 um, rounded up to the placement site and row.
With a margin of 10.08 um at the sides and 7.56 um at the top and bottom the die is 2,649.12 x 2,037.42 um, or 5.397 mm2.
This outline is frozen; the layout scripts take it as a fixed figure, and both revisions keep it.
After scan insertion, the buffer trees, the clock trees, timing repair and the spares the placed utilization is 51.0% (run release-1.2).

Every macro is placed in R0 or MX, so that its Metal4 straps run upright and its pins face the logic it serves.
Ring A is on the west half and ring B mirrors it on the east half.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - band, from south
     - macros
     - logic
   * - south edge to about 380 um
     - none
     - port registers, framers, syndromes, solvers, correction, transmitters and encoders
   * - about 400 to 620 um
     - codeword buffers at the west and east ends, local input buffer at the center, pins facing south
     -
   * - about 700 to 890 um
     - slot tables A0 and A1 west, B0 and B1 east, pins facing north
     - slot-table controller between them
   * - about 1,000 to 1,780 um
     - deskew A0 over A1 west and B0 over B1 east, each pair facing each other across a 340 um channel
     - deskew write and read logic in the channels, merge and register file in the center
   * - north edge
     - equalizer macros, two west and two east, pins facing south
     - local stream ports and registers in the gap between them

Channels between macros are at least 40 um.
The ring pins are on the south edge, ring A in the west half and ring B in the east half, with clk_line and rst_line_n at the center.
The APB and scan pins sit on the east edge beside the channel between the deskew pairs, and the local stream pins on the north edge between the equalizer macros.
The merge and register-file region is placed at a lower density than the rest, to leave room for the revisions.
Signals route on Metal1 to Metal5.

.. figure:: placement_units.png

   Placed standard cells by unit in the routed base layout built from commit e079c1f.

The figure is drawn by scripts/unit_picture.py from the routed DEF of the base layout built from commit e079c1f, with fill cells left out.
Only registers, clock gates, tie cells and the gates inside the kept hierarchies carry a unit in their names (11,628 of 51,390 standard cells).
The clock tree, the reset and scan-enable trees with the repair buffers inside them, and the port buffers are drawn as classes of their own, and every other cell is attributed by connectivity.
Such a cell belongs to the unit that owns most of the registers, clock gates, macros and output ports that its output reaches first through combinational cells and buffers, where an output port belongs to the unit of most registers and macros behind it and a tie goes to the unit listed first in the legend.
A cell that reaches none of them takes the unit of most of the cells that drive its inputs.
The decoders fill the south band of their own half beside the ring pins and the gap between their codeword buffer and the local input buffer, and more than a third of each lies in the slot-table band, mostly toward the center.
The transmitters lie in the center column between the decoders, from the south band up into the deskew band, with about two fifths of their cells in the slot-table band rather than beside the ring pins they drive.
Local input stays around its buffer at the south center, far from its stream pins on the north edge.
Deskew and merge keeps about two fifths of its cells in rows along the macro faces in the two channels, and the rest sits west of the center between the deskew pairs, with the register file filling the center east of it.
The equalizer lines the south face of the north macros and gathers in the gap between them, and the slot-table controller lines the north face of the slot-table macros.

Spare cells
-----------

The base carries spare cells so that a change of function can be made in the metal and via masks alone.
Both revisions were sized for this from their gate-level patches of release 1.1, and both are now made on the spares, as is eco3, which carries both changes on eco2's layout.

.. list-table:: Cells that each patch adds, and the spares they take
   :header-rows: 1
   :widths: 14 40 30 16

   * - revision
     - cells added by the patch (release 1.1)
     - region
     - spares taken
   * - eco1
     - 21: inv_1 7, o21ai_1 5, a22oi_1 4, nand2b_1 2, nand2_1 1, nand3_1 1, a221oi_1 1
     - merge, x 1,020 to 1,126 um, y 1,088 to 1,229 um
     - 23
   * - eco2
     - 72: a22oi_1 18, inv_1 12, inv_2 2, and2_1 6, and4_1 5, nand2_1 5, or3_1 4, or3_2 1, nand3_1 4, or2_1 3, nand2b_1 2, nor2_1 2, or4_1 1, or4_2 1, nor2b_1 1, nor3_1 1, nor4_1 1, a21oi_2 1, dfrbpq_1 2, and one fanout buffer
     - register file and its read path, x 1,167 to 1,671 um, y 839 to 1,293 um, fed by the decoders' failure counts
     - 97

A cell that the set lacks is built from cells it holds: an AND or OR gate is its NAND or NOR gate and an inverter, a gate with an inverted input takes an inverter ahead of it, a stronger drive takes the drive 1 cell, a register takes a spare scan flop, and a fanout buffer is a spare buf_4.
After this mapping eco1 takes inv_1 9, o21ai_1 5, a22oi_1 4, nand2_1 3, nand3_1 1 and a221oi_1 1, and eco2 takes inv_1 38, a22oi_1 18, nand2_1 13, nor2_1 6, nor3_1 6, nand4_1 5, nand3_1 4, nor4_1 3, a21oi_1 1, buf_4 1 and sdfrbpq_1 2.
Because a chip may take both changes and a third of the same kind, the region of the revisions must hold eco1 and eco2 together and eco2 once more: 85 inverters, 40 a22oi, 29 nand2, 12 nor2, 12 nor3, 10 nand4, 9 nand3, 6 nor4, 5 o21ai, 2 a21oi, 1 a221oi, 2 buffers and 4 flops.

Neither patch takes an XOR, XNOR or multiplexer, as synthesized or after the mapping, and neither does eco3's, so the two changes and a third like eco2 need none of them in the region.
The dense clusters therefore hold none, and their room goes to a clock gate and a tie-high cell.
The general clusters keep one of each, since no change has yet been made outside the region to size them by.
The general points nearest the region lie within one lattice pitch of its edge, so a change in the region that needs such a gate takes it from there.

A clock gate is needed only by a change that adds a group of registers with an enable of its own, and such a group takes one gate.
A register added to a group that a clock gate of the base already drives needs no new gate.
Neither eco1, which adds no register, nor eco2, whose two flags are loaded on every clock, takes a gate, and a third change like eco2 would take one at most.
Because the gate drives its registers on a clock wire of its own, it must stand beside them.
Every cluster of either kind therefore holds one clock gate next to its one spare flop, and a group on the flops of several clusters takes the gate of one of them.
Note that the gate-level patch stops on a register behind a clock gate that the base lacks, and no change can take a spare gate until the patch wires one.

A tie-high cell is needed where a change holds an input at 1, such as an enable or a select.
The gate-level patch then adds a tie-high cell of its own, which the eco stage takes from the spares, and one tie-high cell drives up to eight inputs, as a tie-low cell does.
Before these spares, such a patch stopped the eco stage, since the set held no tie-high cell and none can be built from other spares.
eco1 and eco2 hold no input at 1, and every cluster holds the least it can, one.

The spares stand in clusters on a lattice of 108 x 113.4 um (225 sites by 30 rows), with its first point 54 x 56.7 um inside the core's lower left corner.
A general cluster stands at every second point in each direction over the core, and a dense cluster at every point inside the region of the revisions, x 960 to 1,728 um and y 756 to 1,360 um.
A cluster takes the free sites nearest its point within 27 x 28.35 um.

A point whose cluster would overlap a macro or its 10 um halo, overlap a placement blockage or leave the core is moved to the nearest legal origin.
That is the origin on the site grid and on a row, nearest the point by the sum of the distances in x and y, at which the cluster stands on two rows clear of every halo and blockage.
Of two origins equally near, the one nearer in y is taken, then the lower and then the one further west.
The cluster then takes the free sites nearest the moved point within the same reach as any other.
Clusters of moved points are placed after all others, so that the others keep the sites they had before.
The cluster keeps the name of its lattice point.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 40 15 15

   * - cell
     - general
     - dense
   * - inv_1
     - 2
     - 4
   * - nand2_1, nor2_1
     - 1 each
     - 2 each
   * - nand3_1, nand4_1, nor3_1, nor4_1, a21oi_1, a221oi_1
     - 1 each
     - 1 each
   * - a22oi_1, o21ai_1
     - 1 each
     - 3 each
   * - xor2_1, xnor2_1, mux2_1
     - 1 each
     - none
   * - buf_4, dlygate4sd3_1
     - 1 each
     - 2 each
   * - sdfrbpq_1
     - 1
     - 1
   * - slgcp_1 (clock gate)
     - 1
     - 1
   * - tiehi
     - 1
     - 1
   * - tielo
     - 7
     - 10
   * - width of the wider row, two rows high
     - 45.12 um
     - 54.72 um

The base holds 137 clusters, 102 general and 35 dense, 39 of them at moved points, with 2,985 spare cells and 1,064 tie-low cells (base built at commit 417b9f9, make spare-check of commit 004d392).
The 35 dense clusters give 140 inverters, 105 a22oi and o21ai, 70 nand2, nor2, buffers and delay cells, and 35 of each other cell, of flops, of clock gates and of tie-high cells, which covers the need above.
38 of the moved points lie on a macro's halo along the faces of the macro bands, one of them the dense point 15_07 beside the slot-table macro at the east edge of the region.
The 39th, 08_04, is moved by 1.92 um, because the general cluster, wider than before, would reach the halo of the local input buffer.
Every other cluster stands where it stood in the base of commit 8729353.
The moves run from 1.92 um to 120.96 um, and 20 of the moved clusters sit one or two rows from their moved point, where cells held before them took its sites.

A register counts as far from the spares when its origin lies more than one lattice pitch from the origin of every cluster, 108 um in x or 113.4 um in y, where the origin of a cluster is the lower left corner of the box of its cells.
The registers are the flops of the design, the spare flops left out.
The placed spare check counts them (``make spare-check``).

.. list-table:: Registers far from the spares, in the placed base
   :header-rows: 1
   :widths: 40 30 30

   * -
     - commit 8729353
     - commit 417b9f9
   * - clusters, general and dense
     - 99 (65, 34)
     - 137 (102, 35)
   * - lattice points without a cluster
     - 38
     - none
   * - registers far from the spares
     - 867 of 7,926 (10.94%)
     - 115 of 7,926 (1.45%)

Both figures come from the base built at each commit, the first by the check of commit 004d392 run by hand on that placed DEF with the plan of commit 8729353.
Before the move, most far registers lay beside the decoders' codeword buffers, in the deskew band and in the equalizer band along the north edge.
78 of the 115 left lie east of x = 2,550 um in the south band, beyond the last general column of the lattice, and the move does not reach them.

A first trial with the general cluster at every point of the region (uncommitted, plan of commit 25e7a57) put eco1's chain of eight gates into eight clusters about 110 um apart, and its merge path missed setup by 0.64 ns.
With three a22oi and o21ai gates and four inverters to a dense cluster, eco1's 23 spares came from three neighbouring clusters and eco2's 97 from 18 in release 1.2, and both revisions kept the base's worst setup path.

The spares are 48,959 um2 of cells (0.92% of the core), 4,049 cells with the ties, and leak about 0.6 uW at the typical corner, the sum of the cells' leakage in the typical Liberty.
Their inputs are tied low, so they never switch and add no dynamic power.

Each input of a spare gate, clock gate or flop is tied low on a tie cell of its own cluster, at most eight inputs to a tie cell, which is the cells' fanout limit, and its output is left open.
A tie-high spare has no input, and its output is open as well.
A spare flop has clock, reset, data and both scan pins tied low, so it is held in reset and never clocked, and it is on no clock leaf and no scan chain.
A spare clock gate has its clock, enable and test enable tied low, so its gated clock stays low.
The tree builder never reaches it, since its clock pin is on no clock net, and the trees of the base hold the same 141 clock gates with the spare gates as without them (scripts/clock_tree_stats.py on the final DEF of each build).
The scan chains are stitched before the spares are placed and take flops alone.
Gates, clock gates and tie cells are dont_touch and held FIRM, so that repair never resizes or removes them.
The flops are held FIRM but not dont_touch, since a dont_touch flop stops the tree builder.
The clusters are placed by flow/chiloe_fmx/spares.tcl in the place stage, after global placement and before repair and legalization, on sites that it finds from the rows, the macros, the placement blockages and the cells already held.
scripts/check_spares.py holds the placed spares to the plan in flow/chiloe_fmx/spare_plan.tsv: a cluster at every point or moved point and none elsewhere, cells by type, origin within reach, no cluster on a halo or blockage, ties and open outputs.
It finds a moved point from the rows, macros and blockages of the DEF in the same way as the place stage finds it from the database.
It runs on the placed and the final DEF before sign-off, and CI runs it on the committed table runs/reports/spares_placed.tsv, which ``make spare-table`` writes from the placed DEF of a base build.

A revision is made on the routed base by the eco stage.
The base pins that the patch moves to new nets move first.
The patch's gates that share a net form a group, which is placed around the mean place of the base cells and ports that it connects to, readers included.
Its gates take the free spares of their cells, or of the cells that build them, cluster by cluster from the cluster nearest that place, in order from the group's inputs to its outputs, so that a path through the group leaves a cluster once.
A last pass moves or swaps each gate where the wire from each driver to its loads is shorter, and keeps the worst slack of an estimate that takes the arrival and required times at the patch's base pins from the start layout's own extraction, moving the cells of the estimate's worst path first.
A changed net that reaches a load more than 100 um from its driver moves its far loads behind a free spare buf_4 within 40 um of the driver or in the nearer half of the way (all loads of a spare's net, the new loads of a base cell's net), since a drive-1 gate takes about 1 ns for 200 um of wire, unless it has more than 1.5 ns of slack on estimated wires, so that the buffers stay for a later stepping.
A base net whose loads already fill the fanout limit of 8 moves its new loads, and if needed its nearest base loads, behind a spare buffer.
A spare is free while its inputs all lie on tie nets and its outputs are open, which holds for the clock gates and tie-high cells too, so a tie-high cell of a patch takes the nearest spare one.
The spare leaves its tie nets and takes the patch's nets.
A gate that the patch removes stays in place with its output open and its inputs moved to the nearest tie net with room.
A spare flop that takes a new register joins the nearest clock leaf with room that clocks registers of the same module on the same clock behind the same clock gates, the nearest leaf with room of the reset tree below the patch's reset net, the nearest scan-enable leaf with room, and the scan chain behind its nearest register of the same clock, all by metal.
The nets whose pins changed lose their wires and are routed again from a layout in which every other net is special wiring, so that the router can move no other wire; a net whose wires pass over a changed cell is routed again with them, so that the cell's pins can be reached.
The block has no metal fill, only filler cells, which are base layers and stay as they are.

A later stepping is made the same way on an earlier revision's final layout.
eco3 starts from eco2's: the patch is taken against eco2's final netlist, in which eco2's new registers carry their spares' names, so eco2's table of used spares gives them their register names back for the comparison.
The pool then holds only spares that eco2 left free, and the stage stops on any spare that eco2's table names.
eco3's patch comes from a second synthesis of its sources in which the gates that the set lacks are barred, so each of its gates takes one spare of its own cell.
On the sources of release 1.3 it takes 31 spares (inv_1 10, nor2_1 7, nand2_1 4, o21ai_1 3, a22oi_1 3, a21oi_1 3, nand3_1 1), as many as eco3's own synthesis took with its gates built from two spares each.
After eco3 the region of the revisions still holds a third change like eco2 (``make REVISION=eco3 spares-left``, ``runs/eco3.rst``).

Power grid
----------

The block grid uses Metal1 rails and vertical TopMetal1 straps, which are the block's supply pins.
The straps are 16 um wide, as TopMetal1's minimum density asks, and 50 um apart, so no cell is more than 25 um of rail from a via stack.
Over each SRAM, horizontal Metal5 straps cross the macro's Metal4 supply straps and join the TopMetal1 straps above.
Metal5 straps over the logic, as first planned, cut the rails' vias to TopMetal1 and were left out; the rails reach TopMetal1 through via stacks held to four columns, so that Metal2 and Metal4 keep their tracks.
TopMetal2 belongs to the chip, and the block draws nothing on it.
VDDARRAY joins VDD.
The chip feeds the block where its TopMetal2 grid crosses the TopMetal1 straps, taken as every 200 um along each strap, and the static drop must stay within 3% on each rail at the workload's power with those crossings as the sources.
Because the drop of the chip's own grid adds to the block's, the block aims at about 1% of that budget.

Power
-----

The block draws 95.0 mW on the workload at the typical corner in release 1.0 (run release-1.0), against a goal of at most 80 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - class
     - mW
     - where
   * - macros
     - 39.0
     - codeword buffers 9.19 each, deskew buffers 3.16 to 3.22 each, local input buffer 1.36, slot tables 0.96 to 1.54 each, equalizer banks 0.33 to 0.44 each
   * - sequential
     - 36.2
     - 5,794 flops on free-running clk_line leaves 33.8, 2,112 flops behind clock gates 2.4
   * - clock tree
     - 12.3
     - 1,759 buffers and 42 clock gates
   * - combinational
     - 7.5
     -

A flop on a free-running leaf draws about 4.4 uW on its clock pin alone, even when its value never changes, and about 2,550 such flops hold their value in almost every cycle of the workload.
A D input that toggles costs about 55 fJ a transition even while the flop's clock is stopped, so the syndrome holding registers, gated since release 1.0, still draw 3.1 uW a flop because the accumulator's next value toggles their inputs every cycle.
A clock gate costs about 1.7 uW, so it pays for a group of eight or more flops that load in a small fraction of cycles.
A port access of a 512 x 32 macro costs 42.3 pJ for a write and 36.0 pJ for a read, and an idle port almost nothing, so each access saved in every cycle is worth 4.1 to 4.9 mW.

Clock gating
~~~~~~~~~~~~

A register group that holds its value in most cycles is clocked through its own clock gate, the clock_gate wrapper with scan_en on the test enable, so that every gate is open while the chains shift and follows its own enable in a capture cycle.
The gate's enable is the load condition that the logic already computes, including every synchronous clear, line reset, sweep and APB write that can change the group, and the unit's reset, so that a register under a reset held from power-up is reset in simulation too.
Where a register's input toggles while its gate is closed, the load condition also stays inside the register's own process, so that the input holds the output.
The syndrome holding registers are such a case.
The wrappers' read-data registers, the mailbox words and the error tables take an input that is steady while their gate is closed and keep no hold, since a mux between an SRAM and its read register would not fit the read path.
With the enable equal to the load condition, or wider, a gated register takes the values of the free-running one.
Registers that stepped every cycle with no load condition, such as the key solver's window and the correctors' terms, are gated by their unit's activity and may hold other values in idle cycles, where no output reads them.
A gate enable stuck at one costs power only.
The gate's enable is timed at the slow corner against the gate's own clock pin, which leads the group's flops by the subtree below the gate.
The tree builder places one subtree below each gate, so a stopped group stops its leaf buffers as well.
SRAM clock pins always hang on free-running nets above the gate of their read registers.

SRAM accesses
~~~~~~~~~~~~~

A read port is enabled only in a cycle whose data is used, and every write stays, the sweep, the equalizer's zeroing of a used slot and its clearing after a stop included.
Each equalizer bank reads up to eight words ahead of the stream, so a cut stream discards up to 32 words that were read.
The wrappers register a port's read data only in the cycle after a read, since the macro's output changes on a read alone.
The merge reads both rings' deskew buffers at offsets 0 to 3 of every group, and from offset 4 only the ring held in choose_b, which takes the group's choice from merge_select while offset 0 is in stage 3.
The codeword buffers still write and read every word, the parity words included, because the decoder's unit testbench checks the corrected parity words.

Changes and savings
~~~~~~~~~~~~~~~~~~~

Each step was measured by sign-off's power check on the routed base built with it.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - change
     - power, mW
     - saving, mW
   * - release 1.0
     - 95.04
     -
   * - read-data registers of the SRAM wrappers gated on a read
     - 92.95
     - 2.09
   * - deskew, equalizer and local input registers gated; merge reads the chosen ring after offset 3
     - 85.57
     - 7.38
   * - register file, slot table and transmitter registers gated; mailbox word inputs held at zero outside a write
     - 80.63
     - 4.94
   * - decoder correctors, key solvers, root searches and output registers gated; syndrome holding registers hold their input
     - 74.36
     - 6.27

.. list-table:: Budget of release 1.1 at the last step
   :header-rows: 1
   :widths: 30 15 55

   * - class
     - mW
     - where
   * - macros
     - 36.49
     - codeword buffers unchanged at 9.2 each; the deskew buffers' reads fell by about half
   * - sequential
     - 20.36
     - 5,473 of the 7,833 clk_line flops behind 139 clock gates
   * - clock tree
     - 8.87
     - 2,075 buffers, of which the 603 on free-running nets draw most of it
   * - combinational
     - 8.63
     - up from 7.54, mainly the decoders' hold muxes

Scan
----

Every register is a scan flop on one of eight chains from scan_in[7:0] to scan_out[7:0], shifted at 25 MHz with scan_en and scan_mode high.
The chains are stitched by location after the first global placement; in the base seven hold 991 entries and chain 7 holds 990 with its lockup latch, and a revision's spare flops lengthen the chains that they join (eco2's chain 4 holds 993).
The tester takes each layout's own chain table, which its hand-off holds as chiloe_fmx_scan_chains.tsv.
The unused spares are outside every chain, with inputs tied and outputs open, and count as tied faults.
Chain 7 ends with the pclk registers behind a lockup latch (sg13g2_dllrq_1), open while clk_line is low.
No chain ends on a synchronizer's first stage.

In a capture cycle (scan_mode high, scan_en low) each clock gate follows its functional enable, since its test enable is scan_en.
A register behind a gate whose enable is low keeps its shifted value, and every other register takes its D input, so the logic that feeds a gate's enable is observed through the registers behind it.
scan_mode selects only the reset bypass of the two reset synchronizers.
No SRAM clock is gated, and the SRAM wrappers gate only their read-data registers.

Revisions
---------

Two functional changes follow the base, each a change of the metal and via masks of the base's routed layout on its spare cells, with no cell added, moved, resized or removed and the clock tree and grid frozen.
eco1 takes each group from the ring whose group decoded with fewer corrected symbols over its four lanes, ranks a failed group below any decoded one and keeps the last choice on a tie or when both rings failed, with the change held inside merge_select.
eco2 adds a sticky uncorrectable-codeword flag per ring at register 0x030 (UNCORRECTABLE_FLAGS), set by every failed group that the ring counters take, also when a clearing write of the counter loses its count, and cleared by writing one, with its two registers and their logic held inside regs_bank.
Both start from the base, so either can ship without the other.
