Extraction at the ring input registers
======================================

Each of the 64 ring input bits (``ring_a_rx_data`` and ``ring_b_rx_data``) passes a port buffer and a few hold buffers to a register of ``u_rx_a.rx_port`` or ``u_rx_b.rx_port``.
Their hold at the fast corner is timed from an input delay of 0 ns, which the ring constraints refer to the clock pin of the clk_line register nearest the mean clock arrival (``at_mean_arrival``).
In *Hold margin of release 1.2* (Measured difference) the flow read these registers 0.031 to 0.033 ns looser than sign-off on release 1.1's base, after the cut resistances were set, and the cause was left open.
This record traces that difference on release 1.2's routed base.
The difference on this layout is not an extraction difference, and its cause is the register that the input delay is referred to.

Layout and files
----------------

The base's final DEF in the project's build folder, the one that run release-1.2 built and judged, and sign-off's own export of it in that run are the same file (MD5 5d6244a3), so both extractions below are of one layout.
The flow's fast SPEF is the same file in both builds too (MD5 b0aa1d80).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - flow
     - sign-off
   * - SPEF
     - ``finish/chiloe_fmx_fast.spef`` of the base's build, written by the finish stage (``write_corner_spefs``)
     - ``parasitics/fast_1p32V_m40C.spef`` of run release-1.2
   * - extraction rules
     - the platform's ``rcx_patterns.rules``
     - the kit's ``IHP_rcx_patterns.rules``, the same file
   * - cut resistances
     - 22 ohms on Cont, 20 on Via1 to Via4, 4.0 on TopVia1, 2.2 on TopVia2
     - the same
   * - capacitance scale
     - 0.88 in ``C_UNIT``
     - 0.88 in ``C_UNIT``
   * - coupling
     - coupling capacitors in the SPEF
     - capacitors under 0.1 fF grounded, as its extraction log says
   * - pin capacitance
     - none in the SPEF, taken from Liberty by the timer
     - the same

One net
-------

The net traced is the worst ring input register of sign-off's fast-corner table in both modes, ``u_rx_b.rx_port[8]$_DFF_P_/D`` at +0.1135 ns.
Its data reaches it from ``ring_b_rx_data[8]`` through ``input46369`` (sg13g2_buf_4) and ``hold49283``, ``hold49766`` and ``hold49966`` (sg13g2_buf_1), and its clock comes from ``clkbuf_leaf_375_clk_line``.
The figures come from ``scripts/spef_nets.py``, whose Elmore delay takes coupling as grounded, as the timer does, and leaves out the pins' own capacitance.

.. list-table:: Parasitics of each net, flow against sign-off
   :header-rows: 1
   :widths: 28 24 24 12 12

   * - net
     - capacitance, ground + coupling (fF)
     - resistors (ohm)
     - Elmore, flow (ps)
     - Elmore, sign-off (ps)
   * - ``ring_b_rx_data[8]``
     - 1.421 + 0 against 1.251 + 0
     - 46.43, 19.99 against 46.50, 20.00
     - 0.058
     - 0.029
   * - ``net46117``
     - 0.542 + 0.236 against 0.431 + 0.208
     - 42.25, 39.99 against 42.47, 40.00
     - 0.032
     - 0.018
   * - ``net48977``
     - 0.489 + 0 against 0.405 + 0
     - 41.40, 40.33 against 41.63, 40.46
     - 0.021
     - 0.012
   * - ``net49460``
     - 0.390 + 0.236 against 0.278 + 0.208
     - 41.25, 40.15 against 41.36, 40.27
     - 0.026
     - 0.008
   * - ``net49660`` (to D)
     - 0.549 + 0.246 against 0.630 + 0
     - 42.30, 39.99 against 42.53, 40.00
     - 0.027
     - 0.013
   * - ``clknet_leaf_375_clk_line`` (to CLK)
     - 1.835 + 2.916 against 4.461 + 0
     - five, 157.45 in all against 157.91
     - 0.198
     - 0.222

Each segment of the data nets is one or two via cuts of 20 ohms with at most 6.5 ohms of wire, and the two extractions agree on every segment within 0.6%.
The flow's extraction gives these short nets 14 to 29% more capacitance, at most 0.17 fF a net, which moves no arc of the data path by more than 0.0003 ns.

Timing of the path
------------------

``scripts/ring_input_hold.tcl`` times the path in OpenROAD on sign-off's export of the layout, with sign-off's Liberty and ``constraints/func.sdc``.
It takes the layout, the SPEF, the constraints and a file of pins from ``RING_DB``, ``RING_SPEF``, ``RING_SDC`` and ``RING_PINS``, and the order of reading from ``RING_ORDER``.
Read in sign-off's order (the SPEF, then the constraints) with sign-off's own SPEF, it gives sign-off's slack on all 80 endpoints compared within 0.0001 ns.

.. list-table:: ``u_rx_b.rx_port[8]$_DFF_P_/D``, fast corner, func mode, times in ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - point
     - sign-off's SPEF
     - flow's SPEF
     - flow's SPEF, constraints first
   * - input delay reference (clock arrival at the register named)
     - 0.8971 (``u_rx_a.g_slice[0].u_solver.u_key_solver.window[32]``)
     - 0.8975 (``u_rx_b.u_syndrome.accumulator[197]``)
     - 0.9290 (``u_rx_a.u_syndrome.accumulator[12]``)
   * - port, driving cell's load delay
     - 0.0025
     - 0.0026
     - 0.0026
   * - ``input46369``
     - 0.0403
     - 0.0404
     - 0.0404
   * - three hold buffers and their wires
     - 0.1111
     - 0.1118
     - 0.1119
   * - data arrival at D
     - 1.0510
     - 1.0523
     - 1.0839
   * - capture clock at CLK
     - 0.9815
     - 0.9806
     - 0.9806
   * - hold slack (uncertainty 0.05, library hold -0.094)
     - +0.1135
     - +0.1157
     - +0.1472

The flow's extraction makes the data arrive 0.0013 ns later (0.0004 ns of it in the reference's clock) and the capture clock 0.0009 ns earlier, which gives +0.0022 ns.
The port's driver (sg13g2_buf_4 from ``constraints/environment.sdc``) gives the same slew at the port in both (0.0121 and 0.0122 ns), and the cells' pin capacitances are the same in both.
With the constraints read ahead of the SPEF, the same timer moves the input delay's reference to another register whose extracted clock arrives 0.030 ns later, and the slack by as much.

All 64 registers
----------------

The table gives each reading's slack less sign-off's over the 64 ring input registers, the 10 worst other register D pins and the 6 worst registers behind the local stream inputs.
The flow's timer is the one that the flow's stages and ``make hold-paths`` run (see tools/README.rst), given the same script on the flow's own database, and with ``RING_STAGE=finish`` the script opens the finish stage's database and SPEF files as the stage does.
"Constraints first" is the order of ``scripts/hold_paths.tcl`` and of ``open_stage``, which reads the constraints before the hold and finish stages read the extraction.

.. list-table:: Hold slack less sign-off's, fast corner, func mode (ns)
   :header-rows: 1
   :widths: 34 22 15 15 14

   * - reading
     - input delay reference (arrival)
     - ring input registers
     - other registers
     - local stream registers
   * - OpenROAD, flow's SPEF, SPEF first
     - ``u_rx_b.u_syndrome.accumulator[197]`` (0.8975)
     - -0.0004 to +0.0037
     - +0.0001 to +0.0083
     - -0.0010 to +0.0020
   * - OpenROAD, sign-off's SPEF, constraints first
     - ``u_rx_a.u_syndrome.accumulator[12]`` (0.9270)
     - +0.0298 to +0.0299
     - 0.0000
     - +0.0298 to +0.0299
   * - OpenROAD, flow's SPEF, constraints first
     - ``u_rx_a.u_syndrome.accumulator[12]`` (0.9290)
     - +0.0311 to +0.0352
     - +0.0001 to +0.0083
     - +0.0306 to +0.0336
   * - flow's timer, flow's SPEF, SPEF first
     - ``u_regs.u_access.read_data[15]`` (0.8972)
     - -0.0010 to +0.0032
     - +0.0001 to +0.0080
     - -0.0023 to +0.0003
   * - flow's timer, flow's SPEF, constraints first (``make hold-paths``)
     - ``u_regs.u_counters.lock_changes[0]`` (0.8992)
     - +0.0011 to +0.0052
     - +0.0001 to +0.0080
     - -0.0002 to +0.0023
   * - flow's timer, sign-off's SPEF, constraints first
     - ``u_regs.u_counters.lock_changes[0]`` (0.9001)
     - +0.0026 to +0.0028
     - -0.0002 to +0.0003
     - +0.0013 to +0.0029
   * - flow's finish stage, both corners, constraints first
     - ``u_local_in.pending_data[0]`` (0.9015)
     - +0.0034 to +0.0075
     - +0.0001 to +0.0080
     - +0.0021 to +0.0047

Cause
-----

The extraction accounts for at most 0.004 ns at the ring input registers on this layout, and about as much at other registers.
What moves every input-port path by one amount, and no register-to-register path, is the register that ``at_mean_arrival`` picks when the constraints are read.
Sign-off reads its SPEF first and picks, at its one corner, the register nearest the mean of the extracted clock arrivals.
The flow reads the constraints before any parasitics, and its stages pick over both corners, so the register it picks is nearest the mean of unextracted arrivals, and its extracted arrival can lie anywhere in the spread of the leaves.
On this layout the flow's timer happened to pick registers within 0.0044 ns of sign-off's reference, while OpenROAD, with the constraints first, picked one 0.030 ns late, which reproduces the size and the flatness of release 1.1's 0.031 to 0.033 ns.
The ring input registers were the one class of release 1.1's 300 worst hold endpoints that is timed from input ports, which would explain why the difference showed there alone.
The flow's extraction does not need changing for these registers.

Proposed fix
------------

The flow's timing of a routed block should choose the reference after extraction.
``open_stage`` would read the corners' SPEF files before the constraints in the hold and finish stages, and ``scripts/hold_paths.tcl`` would read its SPEF before its constraints.
This was not applied, because the hold stage repairs to its own reading, so the change would move the base's layout, which must not change in this release.
The change to ``scripts/hold_paths.tcl`` alone moves no layout, but it only changes a report and was left with the rest.
Once it is in, the 0.025 ns of extra margin at the ring input registers (``routed_port_margin`` in the hold stage) can be measured again and likely dropped.

Not checked
-----------

Release 1.1's layout was not timed again, because its build and sign-off run are no longer on the machine, so the register its flow picked there is inferred, not read.
Only func mode at the fast corner was compared.
Sign-off's shift-mode table gives the same slack on these registers.
Why the flow's extraction gives the short data nets more capacitance was not traced.
Both scripts stop with an error on a pin or net that the layout does not hold, and each was seen to do so once with a name that does not exist.
