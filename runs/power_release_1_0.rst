Power of release 1.0
====================

Release 1.0 (commit 0522588, run release-1.0) draws 95.04 mW in the sign-off power check, against the goal of at most 80 mW.
The check runs the gate-level bench run ``+test=workload +seed=1`` in func mode at the typical corner (1.20 V, 25 C) and averages over the whole run, 357.26 us or 41,158 clk_line cycles.
The tables below were written by ``make power-record POWER_RUN=<run>/chiloe_fmx POWER_COMMIT=0522588`` from the folder of run release-1.0.
``scripts/power_record.py`` reads the run's per-instance power, the routed DEF, the pin activity and the Liberty of the macros, and ``scripts/register_activity.py`` simulates the RTL and testbench of commit 0522588 in the workload, errors and skew runs.

Workload
--------

The workload test releases both resets with the rings 461 cycles apart, writes the mailbox window and programs all 256 channels into the slot table, with slot 8k adding channel k and slot 8k+1 dropping it with a delay of k mod 7 frames.
It then checks the basic registers over APB and waits for forwarding and for known local output streams.
From six frames after reset on, 8% of the lanes carry one or two symbol errors, and the local output is ready in 92% of the cycles at random.
It writes four words into the transmit mailbox, sends them, waits three frames, checks the receive events and the ring offsets, and lets five more frames pass.
The run's summary lines:

.. code-block:: text

   test workload seed 1: 41158 cycles, clk_line 8.680 ns
     ring A: 12 frames forwarded, 4 idle, 39754 words, 4029 added, 170 parity groups, 0 poisoned lanes
     ring B: 12 frames forwarded, 5 idle, 39754 words, 3995 added, 170 parity groups, 0 poisoned lanes
     loc_out: 11 streams checked, 0 unchecked, 2122 channels checked, 1323 nonzero; loc_in: 4513 words
     apb: 301 accesses, 13 register checks; 4 frame offsets, 2 messages sent on a ring, 0 received; 78 decodes
     lanes sent with errors: 78 corrected, 0 failed, 0 miscorrected lanes; 118 symbols corrected

Only about 12 of the run's 17 frames carry payload on each ring.
The first frames pass in reset, lock and idle frames, so every access rate below is lower than in steady forwarding.

For information, the flow's own power report after the clock-tree stage on release 1.0's layout (``make power-estimate-release ESTIMATE_STAGE=cts``) gave 98.4 mW on the workload and 99.1 mW on the errors run (``ESTIMATE_TEST=errors``), about 3 mW above sign-off, since it has no routed wires; ``runs/power_steps.rst`` compares it with release 1.1.

Where the power goes
--------------------

.. list-table:: Power by class
   :header-rows: 1
   :widths: 40 12 12 10 12

   * - class
     - cells
     - mW
     - %
     - uW a flop
   * - SRAM macros
     - 15
     - 39.02
     - 41.1
     - 
   * - flops on free-running clk_line leaves
     - 5,700
     - 33.59
     - 35.3
     - 5.89
   * - flops behind clock gates
     - 2,112
     - 2.42
     - 2.6
     - 1.15
   * - flops on pclk
     - 94
     - 0.19
     - 0.2
     - 2.05
   * - scan lockup latch
     - 1
     - 0.00
     - 0.0
     - 4.66
   * - clk_line tree buffers
     - 1,741
     - 12.06
     - 12.7
     - 
   * - clock gates
     - 42
     - 0.07
     - 0.1
     - 
   * - pclk tree buffers
     - 18
     - 0.13
     - 0.1
     - 
   * - combinational and other cells
     - 236,479
     - 7.54
     - 7.9
     - 
   * - total
     - 246,202
     - 95.04
     - 100.0
     -

.. list-table:: The run's figures beside the classes
   :header-rows: 1
   :widths: 30 20 20

   * - group
     - report.json (mW)
     - classes (mW)
   * - macros
     - 39.02
     - 39.02
   * - sequential
     - 36.21
     - 36.21
   * - clock
     - 12.26
     - 12.26
   * - combinational
     - 7.54
     - 7.54
   * - total
     - 95.04
     - 95.04

The classes add up to sign-off's own figures to 0.01 mW.
The SRAMs draw 39.0 mW and the flops 36.2 mW, and together they make up 79% of the block.
Most of the flop power is in the 5,700 flops on free-running clk_line leaves, at 5.89 uW a flop, against 1.15 uW for the 2,112 flops behind the 42 clock gates.
The clk_line tree adds 12.1 mW, almost all of it in the 1,741 buffers that drive 7,828 leaves, and the combinational logic draws only 7.5 mW.

A flop is taken as gated when a sg13g2_slgcp_1 output lies on the path from its CLK pin back to the clk_line port, traced through the DEF's nets and not from names.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 10 10 10 8 12 40 10

   * - clock
     - leaves
     - behind a gate
     - gates
     - levels
     - buffers and inverters
     - mW
   * - clk_line
     - 7,828
     - 2,112
     - 42
     - 7 to 10
     - 87 sg13g2_buf_16, 1448 sg13g2_buf_4, 206 sg13g2_buf_8
     - 12.13
   * - pclk
     - 94
     - 0
     - 0
     - 3
     - 4 sg13g2_buf_16, 1 sg13g2_buf_4, 13 sg13g2_buf_8
     - 0.13

The levels count the cells from the port to a leaf, a clock gate included.
The tree has no inverters.

.. list-table:: Power by unit
   :header-rows: 1
   :widths: 28 10 8 10 10 10 10 8

   * - unit or class
     - macros (mW)
     - flops
     - flops (mW)
     - clock cells (mW)
     - logic (mW)
     - total (mW)
     - %
   * - decoder A
     - 9.19
     - 1,726
     - 7.98
     - 1.63
     - 1.47
     - 20.27
     - 21.3
   * - decoder B
     - 9.19
     - 1,726
     - 7.96
     - 1.39
     - 1.47
     - 20.00
     - 21.0
   * - deskew and merge
     - 12.77
     - 920
     - 4.98
     - 1.33
     - 1.14
     - 20.22
     - 21.3
   * - transmitter A
     - 0.00
     - 623
     - 4.28
     - 0.44
     - 1.11
     - 5.82
     - 6.1
   * - transmitter B
     - 0.00
     - 623
     - 4.29
     - 0.38
     - 1.07
     - 5.74
     - 6.0
   * - equalizer
     - 1.53
     - 299
     - 1.44
     - 0.53
     - 0.45
     - 3.96
     - 4.2
   * - register file
     - 0.00
     - 1,569
     - 3.13
     - 0.73
     - 0.12
     - 3.99
     - 4.2
   * - local input
     - 1.36
     - 151
     - 0.71
     - 0.01
     - 0.14
     - 2.22
     - 2.3
   * - slot table
     - 4.98
     - 254
     - 1.38
     - 0.27
     - 0.35
     - 6.98
     - 7.3
   * - line init and resets
     - 0.00
     - 15
     - 0.07
     - 0.00
     - 0.00
     - 0.07
     - 0.1
   * - clock tree, shared
     - 0.00
     - 0
     - 0.00
     - 5.50
     - 0.00
     - 5.50
     - 5.8
   * - pclk tree
     - 0.00
     - 0
     - 0.00
     - 0.04
     - 0.00
     - 0.04
     - 0.0
   * - ports
     - 0.00
     - 0
     - 0.00
     - 0.00
     - 0.21
     - 0.21
     - 0.2
   * - reset and scan trees
     - 0.00
     - 1
     - 0.00
     - 0.01
     - 0.00
     - 0.01
     - 0.0
   * - fill and antenna cells
     - 0.00
     - 0
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0

A clock buffer is counted to a unit when every leaf below it belongs to that unit, and to the shared tree otherwise.
The two decoders and deskew and merge draw about 20 mW each, 64% of the block between them.
In the decoders the codeword buffer (9.2 mW) and the flops (8.0 mW) dominate, and in deskew and merge the four deskew buffers (12.8 mW).

Register groups
---------------

A group is a register of the RTL, with the indices of generate blocks folded into ``[*]``.
The switching column counts the flops whose output net draws less than 0.05 uW of switching power.

.. list-table:: The 40 register groups of most power
   :header-rows: 1
   :widths: 44 8 10 10 14 10

   * - group
     - flops
     - mW
     - uW a flop
     - switching under 0.05 uW
     - gated
   * - ``u_tx_b.u_encoder.remainder``
     - 256
     - 1.963
     - 7.67
     - 0
     - no
   * - ``u_tx_a.u_encoder.remainder``
     - 256
     - 1.960
     - 7.65
     - 0
     - no
   * - ``u_rx_b.u_syndrome.accumulator``
     - 256
     - 1.909
     - 7.46
     - 0
     - no
   * - ``u_rx_a.u_syndrome.accumulator``
     - 256
     - 1.902
     - 7.43
     - 0
     - no
   * - ``u_rx_a.g_lane[*].u_corrector.locator_term``
     - 160
     - 0.847
     - 5.30
     - 50
     - no
   * - ``u_rx_b.g_lane[*].u_corrector.locator_term``
     - 160
     - 0.828
     - 5.17
     - 47
     - no
   * - ``u_rx_a.u_syndrome.syndromes``
     - 256
     - 0.807
     - 3.15
     - 256
     - yes
   * - ``u_rx_b.u_syndrome.syndromes``
     - 256
     - 0.799
     - 3.12
     - 256
     - yes
   * - ``u_regs.u_rx_mailbox.g_word[*].word``
     - 512
     - 0.757
     - 1.48
     - 512
     - yes
   * - ``u_rx_b.g_lane[*].u_corrector.evaluator_term``
     - 128
     - 0.651
     - 5.09
     - 44
     - no
   * - ``u_rx_a.g_lane[*].u_corrector.evaluator_term``
     - 128
     - 0.647
     - 5.05
     - 65
     - no
   * - ``u_deskew.u_ring_a.status_entry``
     - 72
     - 0.351
     - 4.88
     - 72
     - no
   * - ``u_deskew.u_ring_b.status_entry``
     - 72
     - 0.349
     - 4.84
     - 72
     - no
   * - ``u_rx_a.u_codeword_buffer.b_read_data``
     - 32
     - 0.313
     - 9.78
     - 0
     - no
   * - ``u_rx_b.rx_port``
     - 32
     - 0.302
     - 9.45
     - 0
     - no
   * - ``u_tx_a.stage_word``
     - 32
     - 0.300
     - 9.37
     - 0
     - no
   * - ``u_rx_a.rx_port``
     - 32
     - 0.299
     - 9.35
     - 0
     - no
   * - ``u_tx_b.in_data``
     - 32
     - 0.299
     - 9.34
     - 0
     - no
   * - ``u_tx_b.stage_word``
     - 32
     - 0.299
     - 9.33
     - 0
     - no
   * - ``u_rx_b.line_word``
     - 32
     - 0.293
     - 9.17
     - 0
     - no
   * - ``u_tx_a.in_data``
     - 32
     - 0.292
     - 9.12
     - 0
     - no
   * - ``u_rx_a.u_output.cor_data``
     - 32
     - 0.287
     - 8.98
     - 0
     - no
   * - ``u_rx_a.line_word``
     - 32
     - 0.286
     - 8.93
     - 0
     - no
   * - ``u_deskew.a_word_3``
     - 32
     - 0.286
     - 8.92
     - 0
     - no
   * - ``u_rx_b.u_codeword_buffer.b_read_data``
     - 32
     - 0.284
     - 8.89
     - 0
     - no
   * - ``u_rx_b.u_output.cor_data``
     - 32
     - 0.280
     - 8.75
     - 0
     - no
   * - ``u_deskew.b_word_3``
     - 32
     - 0.272
     - 8.50
     - 0
     - no
   * - ``u_deskew.u_ring_b.write_data``
     - 32
     - 0.269
     - 8.42
     - 0
     - no
   * - ``u_tx_b.u_encoder.word``
     - 32
     - 0.252
     - 7.88
     - 0
     - no
   * - ``u_tx_a.u_encoder.word``
     - 32
     - 0.243
     - 7.59
     - 0
     - no
   * - ``u_deskew.u_ring_a.write_data``
     - 32
     - 0.240
     - 7.50
     - 0
     - no
   * - ``u_tx_b.tx_port_q``
     - 32
     - 0.223
     - 6.98
     - 0
     - no
   * - ``u_tx_a.tx_port_q``
     - 32
     - 0.223
     - 6.96
     - 0
     - no
   * - ``u_equalizer.in_data``
     - 32
     - 0.207
     - 6.48
     - 0
     - no
   * - ``u_deskew.merged_word``
     - 32
     - 0.206
     - 6.43
     - 0
     - no
   * - ``u_rx_b.g_slice[*].u_solver.u_key_solver.window``
     - 40
     - 0.203
     - 5.08
     - 26
     - no
   * - ``u_rx_a.g_slice[*].u_solver.u_key_solver.window``
     - 40
     - 0.202
     - 5.04
     - 27
     - no
   * - ``u_rx_b.g_slice[*].u_solver.u_key_solver.lambda``
     - 40
     - 0.197
     - 4.93
     - 39
     - no
   * - ``u_rx_a.g_slice[*].u_solver.u_key_solver.lambda``
     - 40
     - 0.195
     - 4.88
     - 40
     - no
   * - ``u_deskew.u_buffer_a1.b_read_data``
     - 32
     - 0.188
     - 5.88
     - 0
     - no

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 14 40 16

   * - run
     - plusargs
     - clk_line cycles
   * - workload
     - ``+test=workload +seed=1``
     - 41,159
   * - errors
     - ``+test=errors +seed=2``
     - 109,951
   * - skew
     - ``+test=skew +seed=3``
     - 316,758

.. list-table:: Share of cycles in which a register group loads a new value
   :header-rows: 1
   :widths: 44 8 12 12 12

   * - group
     - flops
     - workload
     - errors
     - skew
   * - ``u_tx_b.u_encoder.remainder``
     - 256
     - 0.900
     - 0.920
     - 0.858
   * - ``u_tx_a.u_encoder.remainder``
     - 256
     - 0.906
     - 0.801
     - 0.866
   * - ``u_rx_b.u_syndrome.accumulator``
     - 256
     - 1.000
     - 1.000
     - 0.890
   * - ``u_rx_a.u_syndrome.accumulator``
     - 256
     - 1.000
     - 1.000
     - 1.000
   * - ``u_rx_a.g_lane[*].u_corrector.locator_term``
     - 160
     - 0.246
     - 0.098
     - 0.055
   * - ``u_rx_b.g_lane[*].u_corrector.locator_term``
     - 160
     - 0.241
     - 0.094
     - 0.043
   * - ``u_rx_a.u_syndrome.syndromes``
     - 256
     - 0.002
     - 0.001
     - 0.000
   * - ``u_rx_b.u_syndrome.syndromes``
     - 256
     - 0.002
     - 0.000
     - 0.000
   * - ``u_regs.u_rx_mailbox.g_word[*].word``
     - 512
     - 0.000
     - 0.000
     - 0.000
   * - ``u_rx_b.g_lane[*].u_corrector.evaluator_term``
     - 128
     - 0.177
     - 0.090
     - 0.042
   * - ``u_rx_a.g_lane[*].u_corrector.evaluator_term``
     - 128
     - 0.143
     - 0.081
     - 0.055
   * - ``u_deskew.u_ring_a.status_entry``
     - 72
     - 0.001
     - 0.001
     - 0.000
   * - ``u_deskew.u_ring_b.status_entry``
     - 72
     - 0.001
     - 0.001
     - 0.000
   * - ``u_rx_a.u_codeword_buffer.b_read_data``
     - 32
     - 0.992
     - 0.997
     - 0.966
   * - ``u_rx_b.rx_port``
     - 32
     - 1.000
     - 1.000
     - 0.890
   * - ``u_tx_a.stage_word``
     - 32
     - 0.759
     - 0.777
     - 0.718
   * - ``u_rx_a.rx_port``
     - 32
     - 1.000
     - 1.000
     - 1.000
   * - ``u_tx_b.in_data``
     - 32
     - 0.992
     - 0.997
     - 0.858
   * - ``u_tx_b.stage_word``
     - 32
     - 0.749
     - 0.910
     - 0.639
   * - ``u_rx_b.line_word``
     - 32
     - 1.000
     - 1.000
     - 0.890
   * - ``u_tx_a.in_data``
     - 32
     - 0.992
     - 0.997
     - 0.966
   * - ``u_rx_a.u_output.cor_data``
     - 32
     - 0.992
     - 0.997
     - 0.966
   * - ``u_rx_a.line_word``
     - 32
     - 1.000
     - 1.000
     - 1.000
   * - ``u_deskew.a_word_3``
     - 32
     - 0.625
     - 0.856
     - 0.559
   * - ``u_rx_b.u_codeword_buffer.b_read_data``
     - 32
     - 0.992
     - 0.997
     - 0.858
   * - ``u_rx_b.u_output.cor_data``
     - 32
     - 0.992
     - 0.997
     - 0.858
   * - ``u_deskew.b_word_3``
     - 32
     - 0.625
     - 0.856
     - 0.488
   * - ``u_deskew.u_ring_b.write_data``
     - 32
     - 0.992
     - 0.997
     - 0.858
   * - ``u_tx_b.u_encoder.word``
     - 32
     - 0.755
     - 0.910
     - 0.649
   * - ``u_tx_a.u_encoder.word``
     - 32
     - 0.765
     - 0.778
     - 0.724
   * - ``u_deskew.u_ring_a.write_data``
     - 32
     - 0.992
     - 0.997
     - 0.966
   * - ``u_tx_b.tx_port_q``
     - 32
     - 0.755
     - 0.910
     - 0.649
   * - ``u_tx_a.tx_port_q``
     - 32
     - 0.765
     - 0.778
     - 0.724
   * - ``u_equalizer.in_data``
     - 32
     - 0.625
     - 0.856
     - 0.555
   * - ``u_deskew.merged_word``
     - 32
     - 0.625
     - 0.856
     - 0.555
   * - ``u_rx_b.g_slice[*].u_solver.u_key_solver.window``
     - 40
     - 0.034
     - 0.016
     - 0.010
   * - ``u_rx_a.g_slice[*].u_solver.u_key_solver.window``
     - 40
     - 0.029
     - 0.016
     - 0.013
   * - ``u_rx_b.g_slice[*].u_solver.u_key_solver.lambda``
     - 40
     - 0.016
     - 0.007
     - 0.005
   * - ``u_rx_a.g_slice[*].u_solver.u_key_solver.lambda``
     - 40
     - 0.013
     - 0.007
     - 0.006
   * - ``u_deskew.u_buffer_a1.b_read_data``
     - 32
     - 0.311
     - 0.428
     - 0.277

The dump of the workload run holds 41,159 rising edges of clk_line, one more than the 41,158 cycles that the testbench reports.

Most of the power of the largest groups is data activity.
The encoder remainders, syndrome accumulators, port registers and the word pipeline through deskew and the transmitters load a new value in 50% to 100% of the cycles, so a clock gate would save little there.

The groups that hold their value in most cycles while their clock runs free are the gating candidates:

.. list-table::
   :header-rows: 1
   :widths: 44 8 10 12 12 12

   * - group
     - flops
     - mW
     - workload
     - errors
     - skew
   * - ``u_deskew.u_ring_a.status_entry``, ``u_deskew.u_ring_b.status_entry``
     - 72 each
     - 0.35 each
     - 0.001
     - 0.001
     - 0.000
   * - ``u_rx_a.g_lane[*].u_corrector.locator_term``, ring B
     - 160 each
     - 0.85, 0.83
     - 0.246, 0.241
     - 0.098, 0.094
     - 0.055, 0.043
   * - ``u_rx_a.g_lane[*].u_corrector.evaluator_term``, ring B
     - 128 each
     - 0.65 each
     - 0.143, 0.177
     - 0.081, 0.090
     - 0.055, 0.042
   * - ``u_rx_a.g_slice[*].u_solver.u_key_solver.window``, ring B
     - 40 each
     - 0.20 each
     - 0.029, 0.034
     - 0.016, 0.016
     - 0.013, 0.010
   * - ``u_rx_a.g_slice[*].u_solver.u_key_solver.lambda``, ring B
     - 40 each
     - 0.20 each
     - 0.013, 0.016
     - 0.007, 0.007
     - 0.006, 0.005
   * - ``u_deskew.u_buffer_a1.b_read_data``
     - 32
     - 0.19
     - 0.311
     - 0.428
     - 0.277

Together these hold 912 free-running flops and draw 4.7 mW.
The status entries show what a holding free-running flop costs: 4.88 uW, with less than 0.05 uW of it in switching, because the clock pin and the scan and data inputs still toggle.
The read-data registers of the other three deskew buffers (0.17 to 0.19 mW each) and of the slot tables rank just below the 40 groups, and their load rates were not measured.
The syndrome holding registers and the receive mailbox are already gated and load in at most 0.2% of the cycles, yet still draw 3.1 and 1.5 uW a flop, so gating a flop that holds can be expected to save roughly 1.8 to 3.4 uW.

SRAM macros
-----------

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 40 10 8 10 12 10

   * - instance
     - cell
     - mW
     - internal (mW)
     - from Liberty and duties (mW)
     - clock pins (mW)
   * - ``u_deskew.u_buffer_a0.u_mem``
     - 2P
     - 3.22
     - 3.22
     - 3.22
     - 3.07
   * - ``u_deskew.u_buffer_a1.u_mem``
     - 2P
     - 3.19
     - 3.19
     - 3.19
     - 3.03
   * - ``u_deskew.u_buffer_b0.u_mem``
     - 2P
     - 3.20
     - 3.20
     - 3.20
     - 3.04
   * - ``u_deskew.u_buffer_b1.u_mem``
     - 2P
     - 3.16
     - 3.16
     - 3.16
     - 3.00
   * - ``u_equalizer.u_bank_0.u_mem``
     - 1P
     - 0.38
     - 0.38
     - 0.38
     - 0.38
   * - ``u_equalizer.u_bank_1.u_mem``
     - 1P
     - 0.33
     - 0.33
     - 0.33
     - 0.33
   * - ``u_equalizer.u_bank_2.u_mem``
     - 1P
     - 0.38
     - 0.38
     - 0.38
     - 0.38
   * - ``u_equalizer.u_bank_3.u_mem``
     - 1P
     - 0.44
     - 0.44
     - 0.44
     - 0.43
   * - ``u_local_in.u_buffer.u_mem``
     - 2P
     - 1.36
     - 1.36
     - 1.36
     - 1.32
   * - ``u_rx_a.u_codeword_buffer.u_mem``
     - 2P
     - 9.19
     - 9.18
     - 9.18
     - 9.02
   * - ``u_rx_b.u_codeword_buffer.u_mem``
     - 2P
     - 9.19
     - 9.18
     - 9.18
     - 9.02
   * - ``u_slot_table.u_table_a0.u_mem``
     - 1P
     - 1.54
     - 1.54
     - 1.54
     - 1.53
   * - ``u_slot_table.u_table_a1.u_mem``
     - 1P
     - 1.52
     - 1.52
     - 1.52
     - 1.51
   * - ``u_slot_table.u_table_b0.u_mem``
     - 1P
     - 0.96
     - 0.96
     - 0.96
     - 0.95
   * - ``u_slot_table.u_table_b1.u_mem``
     - 1P
     - 0.97
     - 0.97
     - 0.97
     - 0.96

The column from Liberty and duties forms each macro's internal power again from ``power/macro*.lib`` as the timer does: the mean of rise and fall energy, times the probability of the when-condition from the pins' duties, times the pin's toggle rate.
It agrees with the power table to 0.01 mW, and the clock pins account for 95% or more of each macro.

.. list-table:: SRAM ports in the power run (duty / toggles a cycle)
   :header-rows: 1
   :widths: 34 6 12 12 12 10 14 14

   * - instance
     - port
     - MEN
     - WEN
     - REN
     - accesses a cycle
     - writes a cycle
     - reads a cycle
   * - ``u_deskew.u_buffer_a0.u_mem``
     - A
     - 0.348 / 0.0043
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 0.348
     - 0.348
     - 0.000
   * - ``u_deskew.u_buffer_a0.u_mem``
     - B
     - 0.314 / 0.0039
     - 0.000 / 0.0000
     - 1.000 / 0.0000
     - 0.314
     - 0.000
     - 0.314
   * - ``u_deskew.u_buffer_a1.u_mem``
     - A
     - 0.344 / 0.0043
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 0.344
     - 0.344
     - 0.000
   * - ``u_deskew.u_buffer_a1.u_mem``
     - B
     - 0.311 / 0.0038
     - 0.000 / 0.0000
     - 1.000 / 0.0000
     - 0.311
     - 0.000
     - 0.311
   * - ``u_deskew.u_buffer_b0.u_mem``
     - A
     - 0.344 / 0.0042
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 0.344
     - 0.344
     - 0.000
   * - ``u_deskew.u_buffer_b0.u_mem``
     - B
     - 0.314 / 0.0039
     - 0.000 / 0.0000
     - 1.000 / 0.0000
     - 0.314
     - 0.000
     - 0.314
   * - ``u_deskew.u_buffer_b1.u_mem``
     - A
     - 0.337 / 0.0042
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 0.337
     - 0.337
     - 0.000
   * - ``u_deskew.u_buffer_b1.u_mem``
     - B
     - 0.311 / 0.0038
     - 0.000 / 0.0000
     - 1.000 / 0.0000
     - 0.311
     - 0.000
     - 0.311
   * - ``u_equalizer.u_bank_0.u_mem``
     - A
     - 0.066 / 0.0358
     - 0.982 / 0.0358
     - 0.018 / 0.0358
     - 0.066
     - 0.048 to 0.066 (0.065)
     - 0.000 to 0.018 (0.001)
   * - ``u_equalizer.u_bank_1.u_mem``
     - A
     - 0.055 / 0.0356
     - 0.988 / 0.0249
     - 0.012 / 0.0249
     - 0.055
     - 0.043 to 0.055 (0.055)
     - 0.000 to 0.012 (0.001)
   * - ``u_equalizer.u_bank_2.u_mem``
     - A
     - 0.067 / 0.0336
     - 0.981 / 0.0373
     - 0.019 / 0.0373
     - 0.067
     - 0.048 to 0.067 (0.065)
     - 0.000 to 0.019 (0.001)
   * - ``u_equalizer.u_bank_3.u_mem``
     - A
     - 0.078 / 0.0323
     - 0.975 / 0.0498
     - 0.025 / 0.0498
     - 0.078
     - 0.053 to 0.078 (0.076)
     - 0.000 to 0.025 (0.002)
   * - ``u_local_in.u_buffer.u_mem``
     - A
     - 0.211 / 0.1707
     - 0.113 / 0.0269
     - 0.887 / 0.0269
     - 0.211
     - 0.000 to 0.113 (0.024)
     - 0.098 to 0.211 (0.187)
   * - ``u_local_in.u_buffer.u_mem``
     - B
     - 0.107 / 0.2133
     - 0.010 / 0.0190
     - 0.990 / 0.0190
     - 0.107
     - 0.000 to 0.010 (0.001)
     - 0.097 to 0.107 (0.106)
   * - ``u_rx_a.u_codeword_buffer.u_mem``
     - A
     - 1.000 / 0.0000
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 1.000
     - 1.000
     - 0.000
   * - ``u_rx_a.u_codeword_buffer.u_mem``
     - B
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 1.000 / 0.0000
     - 1.000
     - 0.000
     - 1.000
   * - ``u_rx_b.u_codeword_buffer.u_mem``
     - A
     - 1.000 / 0.0000
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 1.000
     - 1.000
     - 0.000
   * - ``u_rx_b.u_codeword_buffer.u_mem``
     - B
     - 1.000 / 0.0000
     - 0.000 / 0.0000
     - 1.000 / 0.0000
     - 1.000
     - 0.000
     - 1.000
   * - ``u_slot_table.u_table_a0.u_mem``
     - A
     - 0.368 / 0.3966
     - 0.019 / 0.0125
     - 0.981 / 0.0125
     - 0.368
     - 0.000 to 0.019 (0.007)
     - 0.349 to 0.368 (0.361)
   * - ``u_slot_table.u_table_a1.u_mem``
     - A
     - 0.363 / 0.3951
     - 0.019 / 0.0125
     - 0.981 / 0.0125
     - 0.363
     - 0.000 to 0.019 (0.007)
     - 0.345 to 0.363 (0.356)
   * - ``u_slot_table.u_table_b0.u_mem``
     - A
     - 0.225 / 0.4192
     - 0.019 / 0.0125
     - 0.981 / 0.0125
     - 0.225
     - 0.000 to 0.019 (0.004)
     - 0.206 to 0.225 (0.221)
   * - ``u_slot_table.u_table_b1.u_mem``
     - A
     - 0.227 / 0.4227
     - 0.019 / 0.0125
     - 0.981 / 0.0125
     - 0.227
     - 0.000 to 0.019 (0.004)
     - 0.208 to 0.227 (0.223)

.. list-table:: SRAM accesses a cycle (writes and reads)
   :header-rows: 1
   :widths: 34 6 20 20 20

   * - instance
     - port
     - workload
     - errors
     - skew
   * - ``u_deskew.u_buffer_a0.u_mem``
     - A
     - 0.348 (0.348 w, 0.000 r)
     - 0.377 (0.377 w, 0.000 r)
     - 0.326 (0.326 w, 0.000 r)
   * - ``u_deskew.u_buffer_a0.u_mem``
     - B
     - 0.314 (0.000 w, 0.314 r)
     - 0.428 (0.000 w, 0.428 r)
     - 0.281 (0.000 w, 0.281 r)
   * - ``u_deskew.u_buffer_a1.u_mem``
     - A
     - 0.344 (0.344 w, 0.000 r)
     - 0.374 (0.374 w, 0.000 r)
     - 0.326 (0.326 w, 0.000 r)
   * - ``u_deskew.u_buffer_a1.u_mem``
     - B
     - 0.311 (0.000 w, 0.311 r)
     - 0.428 (0.000 w, 0.428 r)
     - 0.277 (0.000 w, 0.277 r)
   * - ``u_deskew.u_buffer_b0.u_mem``
     - A
     - 0.344 (0.344 w, 0.000 r)
     - 0.439 (0.439 w, 0.000 r)
     - 0.291 (0.291 w, 0.000 r)
   * - ``u_deskew.u_buffer_b0.u_mem``
     - B
     - 0.314 (0.000 w, 0.314 r)
     - 0.428 (0.000 w, 0.428 r)
     - 0.281 (0.000 w, 0.281 r)
   * - ``u_deskew.u_buffer_b1.u_mem``
     - A
     - 0.337 (0.337 w, 0.000 r)
     - 0.440 (0.440 w, 0.000 r)
     - 0.290 (0.290 w, 0.000 r)
   * - ``u_deskew.u_buffer_b1.u_mem``
     - B
     - 0.311 (0.000 w, 0.311 r)
     - 0.428 (0.000 w, 0.428 r)
     - 0.277 (0.000 w, 0.277 r)
   * - ``u_equalizer.u_bank_0.u_mem``
     - A
     - 0.066 (0.048 w, 0.018 r)
     - 0.075 (0.051 w, 0.023 r)
     - 0.065 (0.048 w, 0.017 r)
   * - ``u_equalizer.u_bank_1.u_mem``
     - A
     - 0.055 (0.043 w, 0.012 r)
     - 0.075 (0.051 w, 0.023 r)
     - 0.058 (0.045 w, 0.014 r)
   * - ``u_equalizer.u_bank_2.u_mem``
     - A
     - 0.067 (0.048 w, 0.019 r)
     - 0.075 (0.051 w, 0.023 r)
     - 0.062 (0.046 w, 0.016 r)
   * - ``u_equalizer.u_bank_3.u_mem``
     - A
     - 0.078 (0.053 w, 0.025 r)
     - 0.081 (0.055 w, 0.026 r)
     - 0.065 (0.047 w, 0.018 r)
   * - ``u_local_in.u_buffer.u_mem``
     - A
     - 0.211 (0.113 w, 0.098 r)
     - 0.114 (0.114 w, 0.000 r)
     - 0.205 (0.111 w, 0.094 r)
   * - ``u_local_in.u_buffer.u_mem``
     - B
     - 0.107 (0.010 w, 0.097 r)
     - 0.000 (0.000 w, 0.000 r)
     - 0.103 (0.008 w, 0.094 r)
   * - ``u_rx_a.u_codeword_buffer.u_mem``
     - A
     - 1.000 (1.000 w, 0.000 r)
     - 1.000 (1.000 w, 0.000 r)
     - 1.000 (1.000 w, 0.000 r)
   * - ``u_rx_a.u_codeword_buffer.u_mem``
     - B
     - 1.000 (0.000 w, 1.000 r)
     - 1.000 (0.000 w, 1.000 r)
     - 1.000 (0.000 w, 1.000 r)
   * - ``u_rx_b.u_codeword_buffer.u_mem``
     - A
     - 1.000 (1.000 w, 0.000 r)
     - 1.000 (1.000 w, 0.000 r)
     - 1.000 (1.000 w, 0.000 r)
   * - ``u_rx_b.u_codeword_buffer.u_mem``
     - B
     - 1.000 (0.000 w, 1.000 r)
     - 1.000 (0.000 w, 1.000 r)
     - 1.000 (0.000 w, 1.000 r)
   * - ``u_slot_table.u_table_a0.u_mem``
     - A
     - 0.368 (0.016 w, 0.352 r)
     - 0.411 (0.006 w, 0.405 r)
     - 0.348 (0.016 w, 0.332 r)
   * - ``u_slot_table.u_table_a1.u_mem``
     - A
     - 0.363 (0.016 w, 0.348 r)
     - 0.405 (0.006 w, 0.399 r)
     - 0.341 (0.016 w, 0.325 r)
   * - ``u_slot_table.u_table_b0.u_mem``
     - A
     - 0.225 (0.016 w, 0.209 r)
     - 0.219 (0.006 w, 0.213 r)
     - 0.223 (0.016 w, 0.207 r)
   * - ``u_slot_table.u_table_b1.u_mem``
     - A
     - 0.227 (0.016 w, 0.211 r)
     - 0.218 (0.006 w, 0.212 r)
     - 0.219 (0.016 w, 0.203 r)

The RTL run counts an access where MEN is high at a rising clk_line edge, and splits it by WEN and REN.
Its access rates match the MEN duties of the power run to three decimals on every macro.
The reads and writes of the local input buffer and the slot tables, where WEN and REN both move, are known only from the RTL run.
On those macros the timer charges the when-conditions with products of duties.
On port A of the local input buffer, for example, it books 0.003 writes, 0.166 reads and 0.021 accesses with both WEN and REN a cycle, where the RTL run counts 0.113 writes, 0.098 reads and no access with both.

Codeword buffer and deskew buffer
---------------------------------

Almost all of a two-port macro's power is in its clock pins, whose energy for each rising edge depends on MEN, WEN and REN.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - state of a port at the edge
     - energy (pJ)
   * - MEN, WEN, not REN (write)
     - 42.3165
   * - MEN, REN, not WEN (read)
     - 36.0099
   * - MEN, WEN and REN
     - 47.6101
   * - not MEN, WEN, not REN
     - 0.5389
   * - not MEN, REN, not WEN
     - 0.3230
   * - not MEN, neither
     - 0

At 115.2 MHz one pJ a cycle is 0.1152 mW.
A codeword buffer writes on port A and reads on port B in every cycle, so its clock pins take (42.32 + 36.01) pJ a cycle, or 4.88 + 4.15 = 9.02 mW.
A deskew buffer has WEN tied high and REN tied low on port A, and the reverse on port B, so only MEN moves.
Each deskew buffer takes half of one ring's payload writes and, on port B, half of the merge's reads of that ring, which skip the words that are not data.
Over the workload that is 0.348 writes and 0.314 reads a cycle on u_buffer_a0, so port A takes 0.348 x 42.32 + 0.652 x 0.54 = 15.08 pJ a cycle (1.74 mW), and port B 0.314 x 36.01 + 0.686 x 0.32 = 11.53 pJ (1.33 mW).
The address, data and mask pins add about 0.15 mW to either kind of macro.
A codeword buffer thus draws 9.19 mW against 3.16 to 3.22 mW for a deskew buffer, or 2.9 times as much, because it makes 2 accesses a cycle against 0.66.
In steady forwarding a deskew buffer would be written in about 0.48 of the cycles (half of 2,320 payload words in 2,400), so the ratio is lower there than in this run.

Revisions
---------

Both revisions were judged in the same release run, on the same workload, and their power differs from the base by at most 0.05 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - design
     - total (mW)
     - macros (mW)
     - sequential (mW)
     - clock (mW)
     - combinational (mW)
     - placed cells
   * - base
     - 95.04
     - 39.02
     - 36.21
     - 12.26
     - 7.54
     - 50,600
   * - eco1
     - 95.04
     - 39.02
     - 36.21
     - 12.27
     - 7.54
     - 50,621
   * - eco2
     - 95.09
     - 39.04
     - 36.23
     - 12.29
     - 7.54
     - 50,652

The workload of eco2 runs 357.61 us against 357.26 us for the base and eco1.
``scripts/power_record.py`` also runs on both revision folders, where its classes add up to each run's figures as they do for the base.

Checks and limits
-----------------

Both scripts fail on a bad input.
A truncated ``instances.tsv`` stops ``power_record.py``, either on a short last line or because the layout then has components without a row.
A register group that the RTL does not hold (``status_entries`` in place of ``status_entry``) stops ``register_activity.py``, because the simulator cannot resolve its path, and so does a group whose members do not add up to its flop count.

Only the 40 register groups of most power were followed in the RTL runs, so a smaller group that holds its value is not listed here.
The RTL runs are not the gate-level run of sign-off, but their cycle counts and SRAM access rates agree with it.
The power at the slow and fast corners was not examined.
