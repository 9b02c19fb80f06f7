Setup of the metal-only revisions on the new base
=================================================

Chiloe-FMX's revisions are made on spare cells of the new base (clock gates on scan_en, more spare clusters, SRAM clock buffers).
eco1 and eco2 start from the base's final database and eco3 from eco2's.
Global placement of this base puts the b-side count logic of the merge rule (the nand4 gates _63836_, _63851_, _63860_ and remap61420 near x 1,515 um, y 1,170 um) about 400 um east of the status registers and the a side (x 1,040 to 1,150 um), and the base's reader of the new merge choice, _57564_, at 1,419 by 1,221 um.
This record covers the eco stage changes that followed, judged at the finish stage of all three revisions.

Runs
----

Every run was made in one build folder with ``THREADS=4``: the base (``make THREADS=4 build/chiloe_fmx/finish/chiloe_fmx.gds build/chiloe_fmx/handoff/MANIFEST.txt``) once, then for each attempt ``make REVISION=X eco-source`` and ``make THREADS=4 REVISION=X revision-layout`` for eco1, eco2 and eco3 in that order.
The figures are the finish stage's own (summary, setup report of the slow corner, electrical report).
The base reads +0.111 ns setup and +0.093 ns hold, as its clock-stage commit gives.

.. list-table:: Finish stage, setup slow / hold fast in ns
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - eco1
     - eco2
     - eco3
   * - ecotime-head, start (c51ba34)
     - +0.048 / +0.093
     - +0.091 / +0.087, one capacitance miss
     - -2.125 / +0.093, one capacitance miss
   * - ecotime-a1, timing estimate on star wires (reverted)
     - -0.412 / +0.087
     - not run
     - not run
   * - ecotime-a2, buffer choice (350840b)
     - +0.110 / +0.093
     - +0.085 / +0.093
     - -1.991 / +0.090
   * - ecotime-a3, detoured nets routed again (reverted)
     - -0.010 / +0.093, one capacitance miss
     - not finished
     - not finished
   * - ecotime-a4, timing estimate on half perimeters (7f90e24)
     - +0.110 / +0.093
     - +0.083 / +0.093
     - -0.388 / +0.093
   * - ecotime-a5, buffers only where slack is short (dd40832)
     - +0.110 / +0.093
     - +0.085 / +0.093
     - +0.066 / +0.093

In ecotime-a5 no revision has a slew, capacitance or fanout miss, every hold margin is +0.093 ns, and each of the three adds, moves, resizes and removes no cell against its start (``make REVISION=X mask-changes``).

.. list-table:: Paths at the finish stage, slack in ns
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - ecotime-head
     - ecotime-a5
     - revision
   * - status_slot_3[0] to merged_word[11], the merge path
     - +0.05
     - +0.54
     - eco1
   * - u_rx_a.u_output.locked to mbx_sent
     - +0.12
     - +0.46
     - eco2
   * - status_slot_3[0] to merged_word[11], the merge path
     - -2.13
     - +0.07
     - eco3
   * - u_line_reset_sync.stage2 to the enable of u_tx_a.u_start_delay_gate
     - +0.11, +0.09, not read
     - +0.11, +0.09, +0.08
     - eco1, eco2, eco3

Causes
------

On eco1 the merge path lost 1.14 ns in the b side's nand4_1 _63860_, which drove 350 um of patch wire to spares in cluster 11_09 and 11_10, and 0.77 ns more in the spare nor2 behind it from the slow edge.
The long-net step had not buffered that net, since the nearest free buffer stood 43 um from the driver against a reach of 40 um, and the buffers beside the b side had gone to nets that came first by name.

On eco2 the new load of u_rx_a.u_output.locked, spare_11_09_a22oi_1_0, stood 806 um from the register.
No spare buffer lay within 40 um of it, so the register drove the whole wire (0.32 pF against 0.30) and its own base path to mbx_sent slowed to +0.12 ns.

On eco3 the spares beside the b side had been taken by eco2 (buffers included), so the group's cells took the nearest cluster that still held their cell and the merge path passed spares in 10_09, 10_10, 11_08, 11_09 and 11_10 back and forth.
The b side's nand4 gates drove 275 to 460 um unbuffered (remap61420 1.43 ns).

Fixes
-----

ecotime-a2 changes the choice of a long net's buffer.
A buffer may now also stand in the nearer half of the way to the far load with a detour of at most a tenth of it, and the long nets take the buffers in order of their slack on estimated wires.
eco1's b-side bits _30894_ and _30870_ then take the buffers of 13_09 and 13_10, and eco2's locked takes spare_10_04_buf_4_0, 261 um along its way, which removes the capacitance miss.

ecotime-a4 places the spares on a timing estimate.
The eco stage reads the start layout's extraction and takes from it the arrival at each base net that the patch reads and the required time at each base pin that it drives, which the patch cannot change.
The wire passes then accept no move that lowers the estimate's worst slack, and the cells of its worst path take the move that raises it most.
A gate's delay in the estimate is 0.15 ns and 3 ps per um of the half perimeter of its net (0.6 ps per um for buf_4), which put ecotime-head's placement of eco1 ahead of ecotime-a1's, as routing did.
eco3's margin rises by 1.6 ns, and eco1 and eco2 keep theirs.

ecotime-a5 leaves unbuffered a long net with more than 1.5 ns of slack on estimated wires, since the estimate read eco1's merge path 0.9 ns better than its extraction.
eco2 then leaves 78 long nets unbuffered and takes 111 spares instead of 125, so the buffers of 13_09 and 13_10 are free for eco3's b-side bits _30878_ and _30894_.
eco3's merge path now stays in clusters 10_09 and 10_10 and reads::

   1.33    5.58 v _63836_/Y (sg13g2_nand4_1)
   0.74    6.32 ^ spare_10_10_a21oi_1_0/Y (sg13g2_a21oi_1)
   0.29    6.61 v spare_10_09_o21ai_1_2/Y (sg13g2_o21ai_1)
   ...
   0.27    7.77 v spare_10_09_buf_4_0/X (sg13g2_buf_4)
   0.64    8.41 ^ _57564_/Y (sg13g2_a22oi_1)

Its last loss is the b-side bit _30870_, which _63836_ still drives 365 um to cluster 10_10, as no free buffer is left near it.

What failed
-----------

ecotime-a1 judged the wire passes on an estimate that summed a star from each driver and took 1.5 ps per um, and it laid the worst path straight from its source to its endpoint.
eco1 fell to -0.412 ns, because the chain moved east to 12_10 and 13_10 and the a side's nand4 _63888_ then drove 330 um to it (1.30 ns and 0.80 ns in the inverter behind).
The star estimate had ranked that placement ahead of ecotime-head's, and the half perimeter estimate of ecotime-a4 does not.
The straight path is still tried in ecotime-a4, but it is kept only where the estimate gains after the wire passes, which it did once for eco1 and eco2 and never for eco3.

ecotime-a3 routed again every base net on a path under 0.2 ns of slack whose wire was more than twice its span, which found _04611_ (1,363 um of wire over 277 um) and net66646 (366 over 138) on the start_delay_gate path.
Its first build stopped at extraction (RCX-0577, net66646 touching _11641_), since the held wires still covered the pins of the two nets.
With those pins freed the router laid _04611_ through the same eastern detour, and eco1 fell to -0.010 ns with max_cap55758/X at 0.33 pF against 0.30, so the change was reverted.

Open
----

eco1 and eco2 still miss +0.15 ns, by 0.040 and 0.065 ns, on the base's own path from the line reset synchronizer to the enable of u_tx_a.u_start_delay_gate.
The enable's or2_2 _37609_ stands at 1,269 by 639 um, the clock gate at 1,289 by 386 um, and the base router laid the net through a detour to x 1,720 um (0.203 pF, 0.67 ns in the or2_2).
A revision can change only that net's metal, and in the held layout of the eco stage the router found the same detour.
The proposal is therefore a change of the base's route stage, so that the nets of its paths under 0.2 ns of slack are routed first, and a new base build to see the figure, since the revisions inherit it.
eco2 reads that path 0.026 ns slower than the base, which was not traced.
eco3 misses by 0.084 ns on its merge path and by 0.07 ns on the same base path, and three attempts were made on it, so it stops here.
After eco3 the region of the revisions still holds a third change like eco2 (``make REVISION=eco3 spares-left``: 793 spares left in the dense clusters, 111 needed).

Not checked
-----------

No sign-off ran on any of these layouts, nor the benches, the scan shift, the equivalence check or the GDS layer comparison.
``make model-tests THREADS=2`` passed (224 tests) and ``make REVISION=eco1 THREADS=4 build/eco1/finish/supply_checked`` passed on ecotime-a5.
The new eco stage logic is Tcl inside the router's session and has no test of its own; it is covered only by these flow runs.
The estimate's figures were fitted on eco1 alone and are not checked against eco2's patch.
The eco route stage runs its detailed routing on 8 threads, as it did before this work.
