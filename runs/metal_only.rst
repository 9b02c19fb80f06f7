Metal-only revisions of release 1.2
===================================

Release 1.2 makes eco1 and eco2 again on the spare cells of the base, as changes of the metal and via masks alone.
The eco stage (flow/chiloe_fmx/eco.tcl) maps each revision's gate-level patch onto free spares, leaves the gates that the patch removes in place with their inputs tied, and joins the spare flops to clock, reset and scan-enable leaves and to a scan chain.
flow/chiloe_fmx/eco_route.tcl then routes the nets whose pins changed, and the hold stage only times the block.
The figures below come from the builds of the base and both revisions that went into the sign-off runs named with them; the release figures are in ``runs/release_1_2.rst``.

How the changed nets are routed
-------------------------------

Three ways were tried on the same spare base and patches.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - way
     - eco1
     - eco2
     - kept
   * - incremental routing of the routed base, only the changed nets' wires destroyed (commit ec10154 and bcc4991)
     - 52 nets changed, 59 rerouted
     - 257 changed, 353 rerouted (259 and 442 after the review fixes)
     - no: the router moves other nets, clock leaves and scan-enable nets among them (SP-8)
   * - the same, with the changed nets on Metal2 to Metal4, to keep Metal5 and Via4
     - 70,663 router markers in the first pass, 52,723 after three, stopped after 10 min 40 s; extraction refused the layout
     - not run
     - no: lowering the top layer on a routed database meets the old routing guides
   * - every other net held as special wiring in a session of its own, and only nets that pass over a changed cell's pins freed (commit of this record)
     - 52 changed, 15 freed, 69 rerouted with the dead gates' 2 output nets
     - 259 changed, 54 freed, 332 rerouted with the dead gates' 24 output nets
     - yes

The held session reads the patched DEF with every unchanged net moved to special wiring of the same shapes (scripts/hold_wires.py), so that the router can neither rip up nor move them, routes the rest, and the new wiring of those nets is spliced back into the patched DEF.
The router's last check in that session reads about 5,100 markers on the held wires alone, where a patch of a regular wire becomes a special wire rounded to whole units; none lies on a routed net, and sign-off's routing, DRC and LVS checks judge the spliced layout.
A first try of this way freed every net that came near a changed cell's box (eco1 72 nets rerouted, eco2 388), and eco2 then failed sign-off's capacitance limit on u_local_in.u_buffer.a_read_data[8] (318.2 fF against 300), a long net that only passed over the register file and came back on a detour.
Freeing only nets that come within 0.2 um of a changed pin took eco2 from 122 freed nets to 54.

Metal5 changes in every way, because a changed net loses its own Metal5 wires with the rest of its wiring.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - revision
     - spares by cell
     - clusters
   * - eco1
     - inv_1 9, o21ai_1 5, a22oi_1 4, nand2_1 3, a221oi_1 1, nand3_1 1 (23)
     - 09_09, 09_10 and 10_09
   * - eco2
     - inv_1 38, a22oi_1 18, nand2_1 13, nor2_1 6, nor3_1 6, nand4_1 5, nand3_1 4, nor4_1 3, a21oi_1 1, buf_4 1, sdfrbpq_1 2 (97)
     - 18 clusters

eco1 leaves 2 gates of the base dead and eco2 leaves 24; their inputs take the nearest tie net with room, at most eight inputs a tie cell.
eco2's two flags are held by spare_11_08_sdfrbpq_1_0 and spare_12_08_sdfrbpq_1_0, which join clock leaves 211 and 212 of clk_line, reset leaves of the line reset, the scan-enable tree and chain 4, which grows to 993 entries.
Each revision's hand-off holds chiloe_fmx_spares_used.tsv, which names the spare of every patch cell, and chiloe_fmx_scan_chains.tsv.

Masks
-----

Neither revision adds, moves, resizes or removes a cell, so Activ, GatPoly, Cont, the implants and every other base layer are unchanged (sign-off's frozen check with base_layers and placement, goal eco_cells = 0).
Both change Metal1 to Metal5 and Via1 to Via4, nine masks, and keep TopVia1 and TopMetal1, which their frozen tables hold.
``make REVISION=eco1 mask-changes`` (scripts/mask_changes.py) lists the layers and the rerouted nets of a revision against the base.
The block has no metal fill; its filler cells are base layers and stay as they are.
