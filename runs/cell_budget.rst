Cell budget of the base block
=============================

The routed base of signoff-full3 held 53,355 placed standard cells, against 38,506 from synthesis and the requirement's estimate of about 31,000.
The stage DEFs were counted by the class that each flow step gives the cells it adds (scripts/cell_classes.py), the largest classes were traced to their cause, and the flow was fixed where it was at fault.
The rebuilt base (commit 2111d1b and later) holds 51,390 placed standard cells.

Where the cells came from
-------------------------

Synthesis writes 38,512 standard cells, of which 2,052 are buffers that the floorplan stage removes, so 36,460 cells enter the layout.
The classes of the routed layout before and after the rebuild:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - signoff-full3
     - area (um2)
     - rebuilt
     - area (um2)
   * - synthesized logic
     - 35,809
     - 792,125
     - 36,065
     - 794,386
   * - tie cells
     - 2,663
     - 19,327
     - 3,229
     - 23,435
   * - rebuffered nets (rebuffer*)
     - 5,411
     - 36,145
     - 621
     - 4,039
   * - repair_design, fanout
     - 918
     - 7,366
     - 2,080
     - 16,141
   * - repair_design, wire length and slew
     - 522
     - 6,247
     - 2,870
     - 23,527
   * - setup repair, split and rebuilt logic
     - 297
     - 3,055
     - 329
     - 3,373
   * - hold delay cells
     - 3,998
     - 30,424
     - 2,430
     - 18,714
   * - clock tree
     - 1,732
     - 30,273
     - 1,763
     - 30,466
   * - scan-enable tree
     - 1,131
     - 17,705
     - 1,131
     - 17,705
   * - reset trees
     - 555
     - 8,691
     - 555
     - 8,691
   * - port buffers
     - 316
     - 4,529
     - 315
     - 4,514
   * - lockup latch and antenna diode
     - 3
     - 41
     - 2
     - 36
   * - placed standard cells
     - 53,355
     - 955,929
     - 51,390
     - 945,027

The rebuilt layout by stage (cells other than fill and the 15 SRAMs):

.. list-table::
   :header-rows: 1

   * - class
     - floorplan
     - stitch
     - place
     - cts
     - route
     - hold
   * - synthesized logic and ties
     - 36,460
     - 36,460
     - 39,294
     - 39,294
     - 39,294
     - 39,294
   * - scan, reset and port buffers
     - 0
     - 10
     - 1,696
     - 2,003
     - 2,003
     - 2,003
   * - repair buffers and rebuilt logic
     - 0
     - 0
     - 5,497
     - 5,578
     - 5,900
     - 5,900
   * - hold delay cells
     - 0
     - 0
     - 25
     - 1,602
     - 2,423
     - 2,430
   * - clock tree
     - 0
     - 0
     - 0
     - 1,763
     - 1,763
     - 1,763
   * - total
     - 36,460
     - 36,470
     - 46,512
     - 50,240
     - 51,383
     - 51,390

Causes and fixes
----------------

Two classes were faults of the flow.

* The 5,411 rebuffer cells were inserted by timing-driven global placement on its rough early places, where its repair still sees cells far apart, and kept to the end.
  Placement now repairs virtually (-keep_resize_below_overflow 0), and the repair after placement buffers what the final places need: 621 rebuffer, 2,080 fanout and 2,870 wire-length cells, 5,571 in all against 6,851.
* The 3,998 hold cells were inserted with 0.15 ns in hand at every endpoint, because sign-off extracts the fast corner with 0.88 times the capacitance (and the slow one with 1.12 times), which the flow's estimates did not foretell, so the flow saw 0.09 ns more hold slack than sign-off.
  Tracing each chain of delay cells to its end showed 1,667 of the 2,193 chains ending on a scan flop's SCD pin: most of the margin was spent on scan shift paths between neighbours.
  Register inputs now keep 0.03 ns and SRAM inputs 0.1 ns after the tree and 0.15 ns on global routes (as hold uncertainty on their clock pins for the repair alone), and a hold stage repairs the routed block once more on its own extraction, scaled as sign-off scales it.
  It found the block at +0.072 ns and added 7 cells. 2,430 hold cells remain.

The other classes are the design's need.

* Tie cells (3,229): every flop of the kit has a reset pin, so each of the 2,662 registers without a reset gets its own tie-high cell, and the SRAMs' test and delay pins take the rest; the repair gives each tie only the pins close to it.
* Wire-length, slew and fanout buffers (4,950): the data paths gather from fifteen SRAM strips and cross a 2.6 mm die, and the kit's Liberty limits fanout to 8.
* Clock tree (1,763), scan-enable tree (1,131) and reset trees (555): 7,907 sinks at a fanout of 8 take about 1,000 leaf buffers in each tree, with their trunks.

Results
-------

Sign-off of the rebuilt layout (run signoff-full4, layout checks): setup +1.185 ns, hold +0.053 ns, against +0.968 ns and +0.015 ns in signoff-full3, static drop 0.117% and 0.157% (VDD, VSS), 94.7 mW; DRC and LVS passed.
That run also found a net that kept the name scan_out[0] after the scan output left it (structure, equiv and rtl failed on it); the stitch stage renames it now, which changed no cell or place. Run signoff-full5, a clean checkout's make signoff at commit 9bb0c44, then gave SIGNOFF PASS with the same figures (runs/signoff_full5.rst).

Planned size
------------

The requirement's estimate of about 31,000 placed cells stands against 38,512 synthesized and 51,390 placed.
The size parameter is already at its smallest (one key-equation solver per ring).
The per-unit counts (scripts/unit_picture.py, every cell attributed by the unit of the registers that it feeds):

.. list-table::
   :header-rows: 1

   * - unit
     - synthesized
     - registers
     - placed
   * - decoder A
     - 10,082
     - 1,726
     - 11,561
   * - decoder B
     - 10,076
     - 1,726
     - 11,617
   * - deskew and merge
     - 3,873
     - 920
     - 6,398
   * - transmitter A
     - 3,455
     - 623
     - 3,808
   * - transmitter B
     - 3,449
     - 623
     - 3,816
   * - equalizer
     - 1,240
     - 299
     - 2,140
   * - register file
     - 5,065
     - 1,569
     - 5,357
   * - local input
     - 467
     - 151
     - 888
   * - slot table
     - 765
     - 254
     - 1,807
   * - line initialization and resets
     - 40
     - 15
     - 70
   * - clock, reset and scan trees, port buffers
     - 0
     - 0
     - 3,928
   * - total
     - 38,512
     - 7,906
     - 51,390

The two decoders are 53% of the synthesized cells: each has four lanes of syndrome, Chien search and Forney correction running at one word a cycle, with the solver's locator tables, and 1,726 registers.
The register file holds 1,024 mailbox flops.
The layout adds 33% to the cell count and 35% to the standard-cell area (0.945 mm2 against 0.701 mm2).
