First full pass to GDS
======================

The first full pass took the placed database through the clock trees, routing, fill and the GDS merge, and ran the whole sign-off on it (run ``signoff-full1``, commit 8c2de20 with the allow list of the structure check not yet in place).
The flow from synthesis to GDS took 1 minute 46 seconds on eight threads; the sign-off took 50 minutes, of which DRC was 27.

The routed block has 53,355 placed cells (36,582 logic cells), 4.41 m of signal wire on Metal2 to Metal5 and no router violation.
Every layout and deck check passed: placement, macros, grid, routing, antenna, DRC and LVS.
Timing passed in both modes at all three corners with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - func
     - shift
   * - setup slack, slow (ns)
     - 0.968
     - 18.876
   * - setup slack, fast (ns)
     - 2.259
     - 19.420
   * - hold slack, slow (ns)
     - 0.305
     - 0.257
   * - hold slack, fast (ns)
     - 0.015
     - 0.015

The clock figures are 0.094 ns of port-register skew from the mean, 1.83 ns of mean clk_line latency and 66 ps of worst clock-pin slew at the typical corner.
The project's clock-target script, on the same layout, read a port-register spread of 0.261 ns and an insertion delay of 1.762 ns at the slow corner, against 0.6 ns and 3.0 ns.

What failed:

* ``structure``: the scan lockup latch and the two ignored APB address bits were not yet listed; both now have an allow entry with their reason.
* ``bench`` and everything built on it (coverage, mutants, gate simulation, power, drop, goals): every bench run stopped on ``ring A did not start frame fffb when its locked receiver did``.
  The bench expected forwarding from the frame in which lock is declared, while the decoder marks frames as used only once two agreeing headers have loaded the flywheel counter, two frames later.
  The specification now states the later point, since a transmitter that forwarded earlier would send local inputs and mailbox words under an unchecked counter.
* ``record``: no runs/signoff.csv yet.

The pass before it had stopped at global routing.
With the ring regions still in force during the last global placement, the ring logic was packed into a strip under the codeword-buffer row, and 8,688 nets had to cross that row through 1,511 tracks.
Removing the regions before that placement made the block routable and raised the placed setup slack from 0.30 to 1.17 ns.
