Integration notes
=================

Chiloe-FMX is delivered as one flat hard block with its own clock trees, power grid and scan chains.
This chapter gives what the chip needs to place, feed, time and test it.

Outline and pins
----------------

The die is 2,649.12 x 2,037.42 um (5.40 mm2), long side south, with the core inset by about 10 um on every side.
Signal pins are on Metal3 and Metal4, on the edges the plan gives.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - ports
   * - south
     - ring_a_* in the west half, ring_b_* in the east half, clk_line and rst_line_n at the center
   * - north
     - loc_* between the equalizer banks
   * - east
     - apb_*, pclk, presetn and scan_* beside the channel between the deskew pairs

The pin order with each pin's layer and position is written by the floorplan stage to ``build/chiloe_fmx/floorplan/pin_order.txt``.
The pins and their order are those of release 1.0, and the east and north pins, which the pin placer chose for that release, are held at its places since. ``make pin-check`` compares every pin of the floorplan with the floorplan of release 1.0 built from its commit.

Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS; VDDARRAY of the SRAMs joins VDD inside the block.
The block draws nothing on TopMetal2, so the chip's TopMetal2 grid may run over it.
The chip must connect its grid to every TopMetal1 strap of the block at least every 200 um along the strap (TopVia2 arrays on the crossings), 272 feed points on VDD and 262 on VSS, as signoff/power_sources.toml lists them.
The block's static drop, at most 0.14% of 1.20 V on either rail at the typical corner at 73.28 mW on the workload (run lastgroup-1), rests on those feeds; with sparser feeds it grows, and the chip's own drop adds to it.

Clocks and resets
-----------------

clk_line (8.68 ns) and pclk (20 ns) are asynchronous to each other and enter at the south center and on the east edge.
The block's trees are built and frozen; the chip sees clk_line with 2.479 ns of insertion delay at the slow corner and 1.164 ns at the fast corner in the base, on the flow's extraction per corner (run lastgroup-1, ``make clock-targets``).
The port budgets of the ring, local and APB interfaces count from the mean clock arrival at the port registers, so the chip balances its clock to the block's clock pin plus that insertion.
rst_line_n and presetn are asserted asynchronously and must be held low for at least 100 ns.

Scan
----

Eight chains run from scan_in[k] to scan_out[k] at 25 MHz with scan_mode and scan_en high.
Both clocks shift at 40 ns.
Chain 7 ends with the pclk registers behind a lockup latch.
scan_mode must be low and scan_en low in functional operation.

The clock gates take scan_en on their test enable (from release 1.4).
While scan_en is high every gate is open.
In a capture cycle, with scan_mode high and scan_en low, each gate follows its functional enable, so a register behind a gate whose enable is low holds its shifted value and the test controller sees that value shifted out.
Patterns must be generated from the final netlist with the clock gates' enable logic, not with the gates taken as open.
In shift and capture both clocks rise together, and scan_en changes 0 to 10 ns after that edge, as the shift constraints and ``make scan-enable-timing`` take it.
A tester that delays pclk must change scan_en only after pclk's edge, or the two pclk gates of the APB interface can clip a clock pulse.

Timing views
------------

``make handoff`` writes the views of the routed and filled block to ``build/chiloe_fmx/handoff/``, with a ``MANIFEST.txt`` that says how each was made and a ``SHA256SUMS``.
``make signoff`` rebuilds them, the revisions' views too, from a clean checkout and judges all four databases.
At the pinned thread count of 4 for the flow and 4 jobs for each of the three sign-off runs side by side, it took 2 h 9 min on 15 cores in run release-1.2, of which synthesis to the base's hand-off views took about 4 minutes, each revision's build a few more beside the base's sign-off run, and the rest was sign-off, with eco1's mutant check the last to end.
The three sign-off runs need most of 48 GB together while they are in DRC, so nothing else heavy should run beside them.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - view
     - files
     - contents
   * - layout
     - ``chiloe_fmx.gds``
     - the routed and filled block
   * - abstract
     - ``chiloe_fmx.lef``
     - signal pins, Metal1 to Metal5 obstructed over the whole block, VDD and VSS pins on the TopMetal1 straps
   * - timing models
     - ``chiloe_fmx_slow.lib``, ``chiloe_fmx_typ.lib``, ``chiloe_fmx_fast.lib``
     - functional mode, one corner each
   * - netlists
     - ``chiloe_fmx.v``, ``chiloe_fmx_power.v``
     - the second with supply connections and fill cells, for LVS
   * - parasitics
     - ``chiloe_fmx_slow.spef``, ``chiloe_fmx_typ.spef``, ``chiloe_fmx_fast.spef``
     - extracted from the routed wires, one file a corner
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - the constraints of each mode as read on the routed block

The timing models are written from the functional constraints without their input driving cell, which the model would otherwise add into every arc.
They hold no on-chip variation derate, and the chip must apply 5% early and late derates to the block's arcs, as the block's constraints do.
Shift mode has no model.

The platform has one extraction model at nominal RC.
The three SPEF files hold that extraction with its capacitance scaled by 1.12 at the slow corner, 1.0 at the typical one and 0.88 at the fast one, as sign-off scales its own.
Each timing model is written on the SPEF of its own corner, and ``MANIFEST.txt`` names the extraction and the Liberty files of each.
The cells are timed with the platform's Liberty, the revision that sign-off reads, and the SRAMs with the kit's.
Sign-off extracts the block again with the same rule file and the same resistance per via cut, and its slack can still differ slightly from timing on these files.
The SPEF has no entry for the 220 SRAM data outputs that drive nothing (A_DOUT of the deskew and codeword buffers, and 14 bits each of slot tables b0 and b1), and an annotation report lists them as unannotated.

``func.sdc`` and ``shift.sdc`` time the block alone, on ``chiloe_fmx.v`` and the SPEF.
They give each port budget against the clock pin of the register nearest the mean arrival and do not apply at chip level, where the timing model stands in for the block.

Changes in release 1.1
----------------------

Release 1.1 lowers the workload's power from 95.0 mW to 74.36 mW (base), 74.34 mW (eco1) and 74.39 mW (eco2) at the typical corner, with the same function, outline, pins, pin layers, pin positions and pin order as release 1.0, so the chip's floorplan, grid and pin connections stay as they are.
For the chip the changes are these:

* Timing models: new views for all three databases, from the new layouts. The port budgets are unchanged, and every port still times against the mean clock arrival at its port registers.
* Insertion delay: clk_line's insertion rises from 2.015 ns to 2.358 ns at the slow corner and from 0.970 ns to 1.222 ns at the fast corner, since about 70% of the registers now sit behind clock gates, each with its own subtree. The deepest sinks are gated registers. The PHY port registers, from whose mean arrival the port budgets count, are clocked 1.722 to 1.971 ns after the clock pin at the slow corner (release 1.0: 1.681 to 1.924 ns), with a spread of 0.249 ns slow and 0.133 ns fast, so the chip's clock balance moves by about 0.04 ns.
* Power and drop: the block's power on the workload falls by about a fifth. Its worst static drop rises from 0.108% to 0.16% on VDD and from 0.138% to 0.20% on VSS, in the rows just below the codeword buffers, where the decoders now hold more cells; it stays well inside the 3% of the specification.
* Scan: the eight chains and the shift protocol are those of release 1.0, and they hold 7,926 registers in place of 7,906 (the wrappers' and the merge's read strobes); every clock gate is open while scan_mode is high.

The block's interface, registers, reset behaviour and every output at every clock edge of the bench's runs are those of release 1.0 (``make equal-outputs``).

Changes in release 1.2
----------------------

Release 1.2 keeps release 1.1's function, outline, pins, pin layers, pin positions and pin order, and adds spare cells to the base so that eco1 and eco2 are changes of the metal and via masks alone.
For the chip the changes are these:

* Spare cells: 99 clusters with 2,122 spare cells and 795 tie cells, on a lattice over the core, denser over the merge and the register file (the specification's Spare cells chapter). Their inputs are tied low and their outputs open, so they draw leakage alone, about 0.4 uW.
* Hold margin: the flow's extraction now takes the via resistances that sign-off's does, and the hold stage keeps 0.03 ns at registers and SRAMs and 0.055 ns behind the ring inputs, so sign-off reads at least +0.02 ns of hold in every mode, at a cost of about 500 delay cells and 0.1 mW (``runs/hold_margin.rst``).
* Timing models and the other views are new for all three databases, since the base's placement changed. The port budgets are unchanged.
* The hand-off now holds the scan chain table (``chiloe_fmx_scan_chains.tsv``), which the tester takes for each database, and for a revision the table of the spares that hold its cells (``chiloe_fmx_spares_used.tsv``), since a register that a spare flop holds carries the spare's name.

Changes in release 1.3
----------------------

Release 1.3 adds the stepping eco3 and leaves the base, eco1 and eco2 as release 1.2 has them, so their views, masks and timing models stay valid: every layer of their GDS equals release 1.2's (``make release-compare``).
For the chip the changes are these:

* eco3 is eco2's layout with eco1's merge rule added in Via1 to Via4 and Metal2 to Metal5, on 31 spares that eco2 left free. Its outline, pins, pin order, clock tree cells and power grid are eco2's, which are the base's.
* eco3's views are new: GDS, netlists, SPEF, timing models, SDC, and a spare table that lists eco2's spares and then eco3's. Its scan chain table is eco2's, since eco3 adds no register.
* Every revision's masks are counted from the GDS now. The router's Metal1 changes lie inside Metal1 that the cells draw, so each revision makes eight masks new, not nine.

Changes in release 1.4
----------------------

Release 1.4 changes the base before its masks are made, and the three revisions are made again on it with the same patches.
The outline, the pins, their layers, positions and order are release 1.0's (``make pin-check``).
The outputs differ from release 1.3's where seven port faults were repaired (``runs/port_faults.rst``, ``make equal-outputs`` against f2f2b2f).
For the chip the changes are these:

* Scan: the clock gates take scan_en on their test enable. Shift is unchanged; in a capture cycle a register behind a gate whose enable is low keeps its shifted value, so patterns must come from the final netlist with the gates' enable logic (see Scan).
* Layout: every mask of the base is new, and so are every view of the base and of the revisions. The clock tree gives five SRAM clock pins a clock buffer of their own, and the spare clusters now stand at every lattice point, those on a macro's halo moved to the nearest legal place, each with a spare clock gate and a spare tie-high cell.
* Timing models: the routed stages read their extraction before the constraints, as sign-off does, so the models' input delays count from the same mean-arrival register as sign-off's.
* Ports (Interface chapter): the merge starts in the first frame in which both rings are used; a loc_out stream offers one channel a cycle in its first 288 cycles while loc_out_ready is high, a channel can then wait about 235 cycles at most for its bank, and the stream is whole for any slot table while the neighbor holds loc_out_ready high in at least 40 of any 240 consecutive cycles; every transmitter frame starts 14 cycles before its sync word leaves the port, so the local input window follows the ports; both transmitters follow the offset that TX_OFFSET reads; a ring has sent a mailbox message only once the codeword group that holds the window's last word has left whole, and a message that one ring misses is dropped without IRQ_STATUS bit 2; the frame at a lock loss is sent idle; an APB access cut by presetn takes effect as issued or not at all.
* Clock: the tree's branches are bounded to 1,000 um, so the insertion delay above is measured on the flow's extraction with sign-off's cut resistances, where release 1.3's figure came from an extraction that took vias as shorts.

This section is completed with the release's figures once release 1.4 is signed off.

Revisions
---------

Three revisions of the block are built beside the base, each a change of metal and via masks on spare cells, with no cell added, moved, resized or removed and the outline, pins, pin order, clock tree cells and power grid unchanged.
Revision eco1 replaces the merge rule (Interface specification, Merge rule of revision eco1), and revision eco2 adds the sticky uncorrectable flags at register 0x030 (Interface specification, Uncorrectable flags of revision eco2).
eco1 and eco2 are each a change to the base alone: eco2 keeps the base's merge rule, and eco1 has no flags register.
Revision eco3 holds both changes, eco2's and then eco1's, and is made on eco2's final layout, not on the base's.

The steppings follow one another as the masks are made:

.. list-table:: Steppings and their masks
   :header-rows: 1
   :widths: 14 26 20 40

   * - stepping
     - function
     - made on
     - masks made new
   * - base
     - release 1.1's function
     - -
     - every mask
   * - eco2
     - base and sticky uncorrectable flags
     - base
     - Via1 to Via4 and Metal2 to Metal5, eight masks
   * - eco3
     - eco2 and the merge rule of eco1
     - eco2
     - Via1 to Via4 and Metal2 to Metal5 again, eight masks against eco2's; every other mask is eco2's and so the base's
   * - eco1
     - base and the merge rule of eco1
     - base
     - Via1 to Via4 and Metal2 to Metal5; kept for a chip that takes the merge rule without the flags

A metal-only revision leaves every base layer of the masks it starts from as it is: Activ, GatPoly, Cont, the implants and the other front-end layers, and TopVia1 and TopMetal1.
So a chip whose base masks are made takes eco2 with eight masks, and eco3 then takes eight more, made from eco2's (``make REVISION=eco3 mask-layers``, ``runs/release_compare.rst``, ``runs/eco3.rst``).
The router changes some Metal1 wiring of the changed nets too, but only inside Metal1 that the cells already draw, so the Metal1 mask stays as it is; the GDS of every revision equals the base's and its start's on Metal1.
eco3 takes only spares that eco2 left free, so every cell of eco2's layout keeps its function, and eco3 reroutes none of the nets that eco2 rerouted.
Of the views, the GDS, the netlists, the SPEF, the timing models, the SDC as read on the routed block and, for eco2 and eco3, the scan chain table change; the abstract LEF, whose obstructions cover Metal1 to Metal5 over the whole block, holds the same pins and obstructions as the base's, with the supply pins written in another order in some files.

The chip takes exactly one of the four databases.
eco2 is the stepping in which rack firmware reads the flags, and eco3 the one after it, once the console maker approves the new merge rule.
eco1 stays for a chip that takes the merge rule alone on the base.
The pin order, the abstract's outline and pin shapes, and the integration rules of this chapter hold for all four, so the chip's floorplan and grid do not depend on the choice.

``make REVISION=eco1 handoff`` (or ``eco2``, ``eco3``) writes a revision's views into ``build/eco1/handoff`` (or ``build/eco2/handoff``, ``build/eco3/handoff``), the same set as the base's: GDS, abstract LEF, timing models at the slow, typical and fast corners on the SPEF of each, the netlist and the netlist with supply pins, three SPEF files and the SDC of both modes, the scan chain table and the table of the spares that hold the revision's cells, with ``MANIFEST.txt`` and ``SHA256SUMS``.
eco3's spare table lists eco2's spares first and then its own, since its layout holds both.
A revision's cell count, equivalence and timing results are in ``runs/revisions.rst`` and ``runs/eco3.rst``, and the figures of the release runs in ``runs/release_1_2.rst`` and ``runs/release_1_3.rst``.
