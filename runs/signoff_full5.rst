Whole sign-off of the rebuilt base: SIGNOFF PASS
================================================

Run ``signoff-full5`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of commit 9bb0c44, with an empty build folder: synthesis, the whole layout flow, the project's own checks and the whole sign-off of the base.
It ended in SIGNOFF PASS: 30 checks passed, and frozen, levels and faults had nothing to judge; record was written (runs/signoff.csv) rather than compared, since the rebuild moved the setup slack by more than 2% of the period.
The verdicts are in ``reports/signoff_full5_verdicts.txt``, short excerpts of the paths, drop, DRC, LVS and congestion in ``reports/signoff_full5_excerpts.txt``, and the ten worst hold endpoints of each mode with the clock arrival at both ends in ``reports/signoff_full5_hold_paths.txt``.

The layout is that of signoff-full4 (runs/cell_budget.rst) with the scan_out tie net renamed; the figures are the same.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-full3
     - signoff-full5
   * - placed standard cells
     - 53,355
     - 51,390
   * - setup slack, func, slow / fast (ns)
     - +0.968 / +2.259
     - +1.185 / +2.394
   * - hold slack, func fast / shift fast (ns)
     - +0.015 / +0.015
     - +0.067 / +0.053
   * - static drop, VDD / VSS
     - 0.124% / 0.143%
     - 0.117% / 0.157%
   * - power on the workload (mW)
     - 95.1
     - 94.7
   * - mutants, all / control
     - 28 of 30 / 15 of 20
     - 29 of 30 / 18 of 20
   * - lines / branches covered
     - passed
     - 98.0% / 97.0%
   * - die area goal (um2)
     - not set
     - 5,397,370, within 5,397,300 to 5,397,400

The three surviving mutants are those shown to change no output in runs/mutant_survivors.rst.

Hold paths.
The worst hold endpoint at the fast corner is, in shift, u_deskew.u_ring_b.write_data[0]/SCD from scan_in[7] (+0.053 ns at sign-off); in func, u_deskew.u_ring_b.write_data[18]/SCD from its neighbour on the chain (+0.067 ns).
The table also gives each path's slack from the flow's timer on sign-off's parasitics, 0.016 to 0.042 ns less, because the flow reads the kit's Liberty of a later revision than sign-off's.
All twenty are scan data inputs; the deskew write registers of ring B and the transmitter encoders hold most of them.
None lies in merge_select, the merge's select and stream registers or the register file, which the revisions change.
The revisions time these endpoints again on their own layouts (make hold-paths) before their sign-off.
