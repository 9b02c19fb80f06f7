Revisions eco1 and eco2 on the routed base
==========================================

Each revision is made on the base's final database, with the clock tree and the grid frozen, by the flow's eco stage (make REVISION=eco1 or eco2).
The revision's RTL, model and bench are the base's with the patches in eco/ applied to a copy, and its netlist is synthesized from that copy with the base's script.
The gate-level patch (scripts/eco_patch.py) compares the base's final netlist with that synthesis by signatures of 16,384 random patterns, replaces the function at the ports of the kept modules merge_select and regs_bank whose function changed, copies the new cone back to nets that the base already has, and removes what the change leaves dead.
It then checks every register input, output port and macro pin of the patched netlist against the revision's synthesis on fresh patterns; equivalence of the final netlist with the revision's RTL is proved afterwards.

The patch
---------

.. list-table::
   :header-rows: 1

   * - revision
     - kept port changed
     - cells added
     - registers added
     - base cells removed
     - pins moved
     - hold cells
   * - eco1
     - u_deskew.u_select.choose_b
     - 26
     - 0
     - 2
     - 3
     - 2
   * - eco2
     - u_regs.u_bank.register_read_data[1:0]
     - 75
     - 2
     - 24
     - 2
     - 1

Both stay far inside the limit of 200 cells added or moved; no base cell moves, since every base cell is locked while the new ones are legalized.
eco2's patch is mostly the read multiplexer of bits 0 and 1 rebuilt from the revision's synthesis, which groups its terms otherwise than the base.
The two flag registers are scan twins on clk_line leaves that already clock registers of regs_bank, each on a leaf of its reset tree, and enter chain 0 behind their nearest neighbours, 9 and 12 um away; chain 0 grows from 989 to 991 registers.

Layout and checks
-----------------

The eco stage destroys the wires of the 49 (eco1) and 173 (eco2) nets whose pins changed and routes them again; the router ended with no violation in both.
The hold stage then repaired the extracted block and added 2 and 1 delay cells.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - eco1
     - eco2
   * - placed standard cells
     - 51,390
     - 51,416
     - 51,442
   * - setup slack, slow, flow's extraction (ns)
     - +0.894
     - +0.893
     - +0.892
   * - hold slack, fast, flow's extraction (ns)
     - +0.076
     - +0.075
     - +0.077
   * - equivalence of the final netlist with the RTL
     - proved
     - proved
     - proved
   * - scan shift through every chain of the final netlist
     - 8 passed
     - 8 passed
     - 8 passed
   * - clock targets (port spread, insertion)
     - met
     - met
     - met

The base's ten worst hold endpoints of each mode (runs/reports/hold_endpoints_func.txt and _shift.txt) are timed again on each revision by make hold-paths; none lies in the merge or the register file, and none lost slack (eco2, shift, worst u_deskew.u_ring_b.write_data[0] from scan_in[7], +0.013 ns on the flow's extraction).

Sign-off
--------

Each revision was signed off from a clean checkout whose build folder was filled from empty by the flow at commit 9bb0c44 (base, then the revision), with make REVISION=ecoN signoff-revision SIGNOFF_ARGS=--record at commit 2af6a63, which only adds two prerequisites to that target.
A first attempt at 9bb0c44 stopped on the rebuilt check, because the frozen-table exceptions and the base's feed points were not yet prerequisites of the revision's sign-off.
Both ended in SIGNOFF PASS with 31 checks passed (levels and faults not applicable, record written); the verdicts and the hold-path tables are in reports/signoff_eco1_* and reports/signoff_eco2_*.

.. list-table::
   :header-rows: 1

   * - figure
     - eco1 (run signoff-eco1)
     - eco2 (run signoff-eco2)
   * - frozen: ports, clock tree, placement, pins, pin order, outline
     - unchanged but the listed exceptions
     - unchanged but the listed exceptions
   * - cells added, removed, moved (sign-off's count)
     - 28, 2, 0
     - 76, 24, 0
   * - nets rerouted
     - 66
     - 226
   * - setup slack, func, slow / fast (ns)
     - +1.185 / +2.394
     - +1.185 / +2.394
   * - hold slack, fast, func / shift (ns)
     - +0.067 / +0.053
     - +0.067 / +0.053
   * - static drop, VDD / VSS
     - 0.117% / 0.157%
     - 0.117% / 0.157%
   * - power on the workload (mW)
     - 94.7
     - 94.7
   * - mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 17 of 20
   * - die area goal, frame and hop latency goals, eco_cells at most 200
     - met
     - met

Sign-off's added cells include the delay cells of the hold stage (2 and 1).
In eco2's draw the mutant that removes the reset of u_local_in.b_read_q survived, which the base's and eco1's draws set aside; the bench does not see that register's reset.

On the base of release 1.0
--------------------------

The figures above come from the revisions made on the base of signoff-full5.
Release 1.0 made both again with the unchanged scripts on the base rebuilt with sign-off's Liberty and the deskew fix (P-4), in run release-1.0 (``runs/release_1_0.rst``).
By sign-off's count eco1 adds 23 cells and removes 2, and eco2 adds 78 and removes 26, with no base cell moved or resized.
eco2's patch gave the base net ``u_regs.u_bank._0010_`` two new loads, 9 against the fanout limit of 8, which failed electrical in an earlier attempt; the eco stage now puts such a net's new loads behind a buffer of their own (``eco_fanout_0``), and its seven base loads keep their wires.
Each revision's supply shapes equal the base's on every layer (``make supply-check``), and its frozen table also holds TopMetal1 and TopVia1.
