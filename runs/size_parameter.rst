Size parameter and status fields
================================

The first synthesis of the complete RTL with KES_PER_RING = 1 gave 38,778 cells (run ``first_synthesis``).
That is already above the planned 31,000 placed cells, so KES_PER_RING stays at 1, the value that comes nearest.

The decoder alone was synthesized for each accepted value (the decoder's own unit synthesis, slow library, codeword buffer as a black box):

.. list-table::
   :header-rows: 1

   * - KES_PER_RING
     - cells per decoder
     - block estimate
   * - 1
     - 9,306
     - 38,778 (synthesized)
   * - 2
     - 13,235
     - about 46,600
   * - 4
     - 21,204
     - about 62,600

Each further slice adds a solver and a root search, while the four readout engines stay.
Throughput is one word per cycle per ring for every value, so a second slice buys nothing but margin in the lane slots.

The base netlist keeps every field of the group-status FIFOs, which the merge-rule revision needs (DR-6).
All 144 status registers (two rings, eight entries, nine bits: idle, five count bits, three failed-lane bits) are present in ``build/chiloe_fmx/synth/chiloe_fmx.v``, for example::

  wire \u_deskew.u_ring_a.status_entry[0][7] ;
  wire \u_deskew.u_ring_b.status_entry[0][7] ;
