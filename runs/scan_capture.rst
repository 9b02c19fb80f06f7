Scan capture check
==================

The 141 clock gates of Chiloe-FMX take scan_en on their test enable, so in the capture cycle of a scan pattern (scan_mode high, scan_en low) each gate follows its functional enable.
A register behind a closed gate then keeps its shifted bit, and every other register takes its D.
``make scan-capture`` checks this on the placed netlist and ``make scan-capture-final`` on the final netlist, with the cell models and the simulator of the scan shift simulation.
``make signoff`` and ``make signoff-revision`` run the final check beside the shift simulation, and CI runs the placed one after placement.

Capture cycle
-------------

Each pattern is shifted in over 991 cycles of 40 ns, the length of the longest chain, while the responses of the previous pattern come out.
The capture is one clk_line pulse with scan_en low, scan_mode, rst_line_n and presetn high, scan_in at 0 and every other input at a random value.
pclk trails clk_line by 10 ns, as in the shift simulation.
Each register's D and the gate enables are read 1 ns before the register's own clock edge, so a pclk register is judged against the clk_line registers after they have moved.
The lockup latch of chain 7 passes its bit in the same cycle and takes no position of its own.
The SRAM outputs read 0, as in the memory model of the shift simulation.

.. list-table::
   :header-rows: 1

   * - register
     - value after the capture
   * - behind a gate whose enable is low
     - its shifted bit
   * - behind gates whose enables are all high
     - its D
   * - on a free-running leaf
     - its D

Each register's clock pin is traced in the netlist through buffers and inverters to a gate's output or a clock port, and from a gate's clock pin on to the root.
An odd number of inverters, any other driver, or a root other than the clock of the chain table stops the check.
Every register must also hold its shifted bit just before the capture, and no reset pin may be low or unknown at either edge.

Coverage
--------

A gate is covered once some pattern shows it closed while a register behind it has a D that differs from its shifted bit, and another shows it open with such a register.
24 random fills at densities from 0.1 to 0.9 come first.
For every gate state that they leave unseen, an SMT solver (Z3) takes the netlist's logic in capture, with each register output and functional input free, and looks for a fill that shows it.
The fills found are packed into targeted patterns for a second simulation.
Where there is none with the memory outputs at 0, the solver is asked again with the memory outputs free, so a proof that no fill exists holds whatever the memories read.
The check fails on any register that is wrong, unknown or not shifted in, on a reset at the capture, on a gate state that the solver found and the simulation did not show, and on a query left without an answer after 20 s.

Results
-------

Runs capture-place, capture-final and capture-scan-mode were made at commit a3c7932 on the base built by ``make THREADS=4 build/chiloe_fmx/handoff/MANIFEST.txt`` from 8729353's layout inputs, at ``THREADS=4``.
capture-scan-mode is the placed netlist with the test enable of every sg13g2_slgcp_1 moved to scan_mode, as the gates were wired before they took scan_en, made by ``tests/scan_capture/gates_on_scan_mode.py`` and checked with ``make scan-capture SCAN_NETLIST=... CAPTURE_DIR=...``.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - patterns
     - registers wrong
     - gates covered
     - gates proved
     - wall time
     - verdict
   * - capture-place
     - placed
     - 24 random, 18 targeted
     - 0
     - 56 of 141
     - 85
     - 18 s
     - 42 passed, 0 failed
   * - capture-final
     - final
     - 24 random, 18 targeted
     - 0
     - 56 of 141
     - 85
     - 30 s
     - 42 passed, 0 failed
   * - capture-scan-mode
     - placed, gates on scan_mode
     - 24 random, 34 targeted
     - 48,048 (260 to 1,326 a pattern)
     - 0 of 141
     - 85
     - 20 s
     - 0 passed, 59 failed

From capture-place, whose lines capture-final repeats::

  registers: 7926 on 8 chains, 5548 behind 141 clock gates, 2378 behind none; 1 lockup latch passed through
  solver: 137 gate states left by 24 random patterns, 52 found and tried in 18 targeted patterns, 85 proved impossible, 0 only with memory data other than the model's zeros, 0 without an answer
  clock gates covered: 56 of 141, each seen closed and open with a register whose D differed from its shifted value
  not covered: 85, of which 0 without a proof
    85 gates: with the enable low every register's D equals its shifted value (proved)
  42 passed, 0 failed

The 56 covered gates are those whose registers keep no hold of their own: the read-data registers of the 15 SRAM wrappers (16 gates, two of them on the local input buffer's read ports), the 32 mailbox words and the 8 lanes of the two locator tables.
Behind each of the other 85 every register keeps its load condition in its own process, so its D equals its output whenever the enable is low, and no fill can show the gate closed.
Each of them was seen open with a changed D.

From capture-scan-mode::

  141 sg13g2_slgcp_1 with SCE on scan_mode
  random pattern 0 (fill density 0.5), FAILED: 896 registers wrong
  wrong behind u_regs.u_rx_mailbox.g_word[0].u_gate.u_cell (closed): 936
  random pattern 0 (fill density 0.5): u_rx_b.u_locator_table.g_lane[1].stored_omega[15]$_DFF_P_ (chain 0, register 43, gate closed) gave 1, expected 0
  not covered: 141, of which 56 without a proof
    56 gates: enable low with a changed D was found by the solver, but not seen in simulation
  0 passed, 59 failed

Every wrong register lies behind a closed gate, and behind one of the 56 gates that capture-place covers.

The check's own tests, which ``make model-tests`` runs, take a small netlist with two clocks, three gates (one behind two inverters), two lockup latches and a register that holds itself.
It passes with two gates covered and one proved, fails with its gates on scan_mode, and stops on an odd inverter count, on a clock root that disagrees with the chain table and on a simulator that fails.

CI
--

In CI the check runs after place in the flow lane.
A first run of the flow lane in a clean clone of a3c7932 failed the floorplan and scan targets, whose check still counted every SCE load of the scan-enable tree as a flop (8067 of 7926) since the gates took scan_en.
The check now counts the working flops and the gates apart, and fails with one gate's test enable taken off the tree (140 of 141).
Run capture-ci, the flow lane alone in a clean clone of 76d00bd with CI's job counts, passed its 13 steps and ended at 202 s, scan-capture taking 18 s.
The CI time record gives the lanes and why the whole run stays at its 12 to 14 minutes.

Not covered
-----------

The closed state of the 85 self-holding gates cannot be seen by any capture, so an enable of theirs stuck at one goes undetected by scan patterns, and the logic that feeds only such an enable is seen only through its open state.
The memory outputs are held at 0 in simulation, so SRAM read data is not exercised, although no gate state of this netlist needed other data.
Every capture is one pulse per clock with pclk 10 ns behind clk_line, and no other order or spacing of the two edges is tried.
Gates in series are handled by requiring every other gate on the register's clock to be open, but no netlist here has any, so that path is untried.
The revisions' final netlists were not built here, and the check has not run on them.
