First synthesis
===============

The first synthesis of the complete RTL, with every unit in place and the constraints of functional mode, gave 38,778 cells, 7,953 of them registers.
The cell area is 2,395,117 um2, of which the 15 SRAM macros take 1,692,310 um2 and the standard cells 702,807 um2.
Synthesis estimated the clk_line period of 8.68 ns as met with 0.05 ns to spare, with wires, clock tree and port buffers taken from its own estimate of the layout.
The lines of the synthesis log are in ``tools/logs/first_synthesis.txt``.

Registers keep their RTL names and polarity, so the count includes registers that are constant or equal to others.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
   * - u_rx_a, u_rx_b
     - 1,691 each
   * - u_regs
     - 1,569
   * - u_deskew
     - 971
   * - u_tx_a, u_tx_b
     - 623 each
   * - u_equalizer
     - 369
   * - u_slot_table
     - 254
   * - u_local_in
     - 151
   * - u_line_init and the reset synchronizers
     - 15

The register counts are from the netlist of the next synthesis, after small RTL edits had brought the total to 38,523 cells and 7,957 registers.
The plan counts about 31,000 placed cells and 0.75 mm2 of standard cells.
The cell area is close to the plan, while the count is about a quarter higher before any placement buffers, so the outline derived from the synthesized area holds but the cell ceiling of 62,000 leaves less room than planned.

The placed netlist of the same RTL was proved equal to the RTL with scan_en held low (``tools/logs/first_equivalence.txt``).
The proof treats the undriven merge_frame input of u_regs as free, because the top level leaves it open.
