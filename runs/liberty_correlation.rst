Flow and sign-off on the same Liberty
=====================================

The flow used to time the standard cells with the kit's Liberty (revision 0.1.4), while sign-off reads the platform's copy (revision 0.1.3).
The two differ in their delay tables, and on the worst hold paths the flow read 0.016 to 0.042 ns less slack than sign-off on the same parasitics.
Synthesis, every layout stage, the hand-off models, the layout checks, the clock targets, the gate-level patch and equivalence now read the platform's cell Liberty, the one sign-off reads.
The SRAMs keep the kit's Liberty, which sign-off reads as well.

The table gives the ten worst hold endpoints of each mode at the fast corner on the layout of run signoff-full5, with sign-off's parasitics of that run.
The flow's slack before the change comes from ``runs/reports/signoff_full5_hold_paths.txt``, after it from ``runs/reports/liberty_correlation_hold_paths.txt`` (``scripts/hold_paths.tcl`` on the same database and SPEF), and sign-off's own slack from the run's timing table.

.. list-table::
   :header-rows: 1
   :widths: 8 52 13 13 14

   * - mode
     - endpoint
     - flow, kit Liberty (ns)
     - flow, platform Liberty (ns)
     - sign-off (ns)
   * - func
     - ``u_deskew.u_ring_b.write_data[18]$_DFF_P_/SCD``
     - 0.0510
     - 0.0673
     - 0.0672
   * - func
     - ``u_tx_b.u_encoder.remainder[155]$_DFF_PP0_/SCD``
     - 0.0601
     - 0.0794
     - 0.0793
   * - func
     - ``u_rx_b.u_syndrome.syndromes[84]$_DFF_P_/SCD``
     - 0.0721
     - 0.0876
     - 0.0875
   * - func
     - ``u_equalizer.in_data[22]$_DFF_P_/SCD``
     - 0.0676
     - 0.0884
     - 0.0883
   * - func
     - ``u_tx_b.u_encoder.remainder[131]$_DFF_PP0_/SCD``
     - 0.0691
     - 0.0884
     - 0.0884
   * - func
     - ``u_tx_b.u_encoder.remainder[47]$_DFF_PP0_/SCD``
     - 0.0692
     - 0.0885
     - 0.0884
   * - func
     - ``u_rx_a.u_output.cor_frame[5]$_DFFE_PP0P_/SCD``
     - 0.0719
     - 0.0889
     - 0.0889
   * - func
     - ``u_tx_b.start_delay[5]$_DFF_PP0_/SCD``
     - 0.0719
     - 0.0901
     - 0.0899
   * - func
     - ``u_tx_b.u_encoder.remainder[170]$_DFF_PP0_/SCD``
     - 0.0711
     - 0.0899
     - 0.0899
   * - func
     - ``u_tx_a.u_encoder.remainder[194]$_DFF_PP0_/SCD``
     - 0.0736
     - 0.0907
     - 0.0907
   * - shift
     - ``u_deskew.u_ring_b.write_data[0]$_DFF_P_/SCD``
     - 0.0116
     - 0.0345
     - 0.0532
   * - shift
     - ``u_deskew.u_ring_b.write_data[18]$_DFF_P_/SCD``
     - 0.0510
     - 0.0673
     - 0.0672
   * - shift
     - ``u_tx_b.u_encoder.remainder[155]$_DFF_PP0_/SCD``
     - 0.0601
     - 0.0794
     - 0.0793
   * - shift
     - ``u_rx_b.u_syndrome.syndromes[84]$_DFF_P_/SCD``
     - 0.0721
     - 0.0876
     - 0.0875
   * - shift
     - ``u_equalizer.in_data[22]$_DFF_P_/SCD``
     - 0.0675
     - 0.0884
     - 0.0883
   * - shift
     - ``u_tx_b.u_encoder.remainder[131]$_DFF_PP0_/SCD``
     - 0.0691
     - 0.0884
     - 0.0884
   * - shift
     - ``u_tx_b.u_encoder.remainder[47]$_DFF_PP0_/SCD``
     - 0.0692
     - 0.0885
     - 0.0884
   * - shift
     - ``u_rx_a.u_output.cor_frame[5]$_DFFE_PP0P_/SCD``
     - 0.0719
     - 0.0889
     - 0.0889
   * - shift
     - ``u_tx_b.start_delay[5]$_DFF_PP0_/SCD``
     - 0.0719
     - 0.0901
     - 0.0899
   * - shift
     - ``u_tx_b.u_encoder.remainder[170]$_DFF_PP0_/SCD``
     - 0.0711
     - 0.0899
     - 0.0899

On the platform's Liberty the flow's slack equals sign-off's within 0.0002 ns on every register-to-register path.
The one port path (``scan_in[7]`` in shift mode) still reads 0.019 ns less in the flow, because both give the port's input delay against the clock pin of a register near the mean clock arrival, and sign-off picks another register than the flow's constraints do.
The base was then built again from synthesis with the change; its figures stand in the release record.
