Hold margin of release 1.2
==========================

Release 1.1 signed off with +0.008 ns of hold at the fast corner, on an SRAM address pin of slot table B0, while the flow's own timing of the same layout read that pin at +0.173 ns.
Release 1.2 is to keep at least +0.02 ns at sign-off in every mode for the base and both revisions, so the flow's hold target was set from the measured difference between the two readings.

Measured difference
-------------------

``make hold-paths`` with ``HOLD_COUNT=300`` timed the 300 worst hold endpoints of each mode of sign-off's run release-1.1 on release 1.1's routed base, once on the flow's extraction as it was and once on the extraction with the change below.

.. list-table:: Flow's hold slack less sign-off's, fast corner, 300 worst endpoints of each mode
   :header-rows: 1
   :widths: 34 12 27 27

   * - endpoints
     - count
     - flow's extraction of release 1.1
     - with the cut resistances
   * - SRAM inputs
     - 7
     - 0.166 mean, 0.169 at most
     - -0.002 to +0.001
   * - register D pins behind the ring inputs
     - 64
     - 0.043 to 0.067
     - 0.031 to 0.033
   * - other register D pins
     - 10 and 9
     - 0.027 to 0.089
     - -0.003 to +0.006
   * - scan inputs (SCD)
     - 269 and 274
     - 0.047 mean, 0.174 at most
     - -0.005 to +0.009

The difference lay in the clock network.
On the worst path sign-off's clock reached the SRAM 0.22 ns later than the flow's (0.966 against 0.746 ns), with each large clock buffer 0.05 to 0.06 ns slower.
The platform's technology LEF gives a resistance for Cont alone, so the flow's extraction took every via as a short, while sign-off's extraction sets 20 ohms a cut on Via1 to Via4, 4.0 on TopVia1 and 2.2 on TopVia2.
The flow now sets the same resistances before it extracts (``cut_resistance`` in flow/chiloe_fmx/setup.tcl, ``write_corner_spefs``), and its reading then agrees with sign-off's within 0.009 ns on every endpoint class but the ring input registers.
Those registers keep a difference of about 0.03 ns, which the cut resistances do not explain; the ring inputs' drive in the two timers is the likely cause and was not traced.
The endpoints are the same in both columns; where the counts differ, an endpoint that read the same in both modes was counted once.

Target
------

The hold stage repairs the routed block on its own extraction with 0.03 ns at register and SRAM inputs and 0.055 ns at the 64 registers behind the ring inputs, that is the measured difference and the 0.02 ns that sign-off is to keep.
The extra margin of the ring input registers is set as hold uncertainty on their clock pins for the repair alone, as for the SRAMs.

Cost
----

Both builds below hold the spares; the first repairs hold as release 1.1 did (0.02 ns on the flow's extraction without the cut resistances), the second as release 1.2 does.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1's target (commit 38865ee)
     - release 1.2's target (commit 219838b)
   * - cells added or resized by the hold stage
     - 37
     - 540
   * - placed cells, flow's count
     - 57,058
     - 57,561
   * - sign-off hold, fast corner, func / shift
     - +0.021 / +0.021 ns
     - +0.099 / +0.070 ns
   * - sign-off setup, slow corner, func
     - +0.583 ns
     - +0.583 ns
   * - power on the workload, typical corner
     - 74.951 mW
     - 75.065 mW

The target costs 503 cells and 0.11 mW.
The first column's +0.021 ns met the new bar by 1 ps only, so the old target would not have held it.
Both columns come from sign-off runs on builds of those commits in scratch folders (``--only power,slack`` for the first, a whole run for the second); the release figures are in ``runs/release_1_2.rst``.
