eco3, the stepping after eco2
=============================

eco3 holds eco2's sticky uncorrectable flags and then eco1's merge rule, and is made as a change of metal and via masks on eco2's final layout.
The stepping plan takes eco2 first, so eco2's masks are made by the time the merge rule is approved, and the spares that eco2 took are no longer free.
The figures below come from the build at commit ccac221 (``make REVISION=eco3 revision-layout mask-changes spares-left``) and from the trial sign-off of that build (run eco3-trial, ``make REVISION=eco3 signoff-revision SIGNOFF_JOBS=4``); the release figures are in ``runs/release_1_3.rst``.

Sources
-------

The sources are the base's with eco2's patches and then eco1's, applied in that order (``STEPPING_eco3`` in flow/revision.mk).
Every hunk must now match its context exactly.
eco1's bench adds its merge-rule run right after the end of the poison run, whose last line eco2's bench changes, so that one hunk of 28 is rejected; eco/eco3/compose.patch carries it with eco2's line as its context, and scripts/eco_source.py stops the copy if a rejected hunk's lines are in no composing patch (tests/eco/test_eco_source.py shows both ways).
Before this, the same hunk went in with a fuzz of one line, which is why it now stands as a composing patch.

Gate-level patch
----------------

The patch is taken from eco2's final netlist, with eco2's synthesized netlist as the reference and eco3's as the changed one.
eco2's two new registers sit on spare flops (spare_11_08_sdfrbpq_1_0 and spare_12_08_sdfrbpq_1_0), so the patch script first gives them back their register names from eco2's spare map (``--register-map``), pairs registers by name, and writes the spare names again into the patch.
Without the map the script stops at once: ``the base netlist and its reference disagree with no port cut: register u_regs.u_access.read_data[0] next`` (a run by hand on the same build).

.. list-table:: Gate-level patches of the merge rule
   :header-rows: 1
   :widths: 28 36 36

   * -
     - eco1 on the base
     - eco3 on eco2
   * - patch cells
     - 21 new, 2 dead, 3 pins reconnected
     - 23 new, 2 dead, 3 pins reconnected
   * - spares used
     - 23: inv_1 9, o21ai_1 5, a22oi_1 4, nand2_1 3, nand3_1 1, a221oi_1 1
     - 31: inv_1 12, o21ai_1 5, nand2_1 5, nor2_1 4, a22oi_1 2, a21oi_1 2, nand3_1 1
   * - spare gates on the worst merge path
     - 6
     - 10
   * - setup, slow corner, flow / sign-off
     - +0.425 / +0.485 ns
     - +0.017 / +0.118 ns

eco3's synthesis maps the merge rule into other cells than eco1's did (or2, a21o, nor2b and four nand2b), which the spare set builds from two cells each, so the worst path from ``u_deskew.status_slot_3[2]`` to ``u_deskew.merged_word[0]`` passes ten spare gates instead of six and is 0.37 ns slower.
It still meets the clock with +0.118 ns at sign-off, without repair.
The patch now comes from a second synthesis that may use only the spare set's gates.
Its figures are in the record eco3's patch from the spare set's cells, which also shows that the merge path's margin follows where the eco stage puts the gates more than how many there are.

eco stage
---------

The eco stage reads eco2's final database, and eco2's spare map as the spares already taken.
The pool holds only spares whose inputs all lie on tie nets and whose outputs are open, and the stage then refuses any spare that the map names.
A run by hand with a copy of eco2's map that also named spare_09_10_inv_1_3, which eco3 takes, stopped with ``eco: spare_09_10_inv_1_3 is already used by the starting layout, for eco2_planted``.
The held routing is eco2's: 65 nets touched by the patch and 15 nets that pass within 0.2 um of a changed pin were routed with every other net held, with no router marker on a routed net.

.. list-table:: Masks and nets that eco3 changes
   :header-rows: 1
   :widths: 30 35 35

   * -
     - against eco2
     - against the base
   * - cells added, moved, resized, removed
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - wiring changed in the DEF
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - masks changed in the GDS
     - Via1 to Via4, Metal2 to Metal5
     - Via1 to Via4, Metal2 to Metal5
   * - masks unchanged
     - Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer
     - the same
   * - nets rerouted
     - 81: 80 routed, one of them as before, and the 2 dead gates' output nets
     - 413, of which eco2 rerouted 332
   * - nets on Metal5 / Via4 changed
     - 12
     - 88

The DEF's wiring counts come from ``make REVISION=eco3 mask-changes`` and the masks from ``make REVISION=eco3 mask-layers``, which XORs the GDS with eco2's and the base's on every layer and fails if any layer but the routing and via layers differs (seen to fail on a copy of its table with Activ changed).
The router changes Metal1 wiring on 74 nets, but only inside Metal1 that the cells draw, so the Metal1 mask is unchanged, as it is for eco1 and eco2 (``runs/release_compare.rst``).
eco3 reroutes none of the 332 nets that eco2 rerouted.
It adds no register, so its frozen table against eco2's final DEF excepts no cell; eco2's two spare flops are part of that start and are held with the rest of its clock tree.

Spares left
-----------

The Spare cells chapter sizes the region of the revisions for both patches and a third change like eco2.
After eco3 the region still holds that third change (``make REVISION=eco3 spares-left``, against eco2's take):

.. list-table:: Spares left after eco3
   :header-rows: 1
   :widths: 28 24 24 24

   * - cell
     - left in the region of the revisions
     - left elsewhere
     - taken by a change like eco2
   * - inv_1
     - 87
     - 129
     - 38
   * - a22oi_1
     - 82
     - 65
     - 18
   * - nand2_1
     - 50
     - 65
     - 13
   * - nor2_1, nor3_1
     - 58, 28
     - 65, 65
     - 6, 6
   * - nand4_1, nand3_1, nor4_1
     - 29, 29, 31
     - 65 each
     - 5, 4, 3
   * - a21oi_1, buf_4
     - 31, 67
     - 65 each
     - 1, 1
   * - sdfrbpq_1
     - 32
     - 65
     - 2
   * - o21ai_1, a221oi_1, xor2_1, xnor2_1, mux2_1, dlygate4sd3_1
     - 97, 34, 34, 34, 34, 68
     - 65 each
     - 0
   * - all
     - 825
     - 1,169
     - 97
