Revisions on the base of release 1.4
====================================

The base of release 1.4 differs from release 1.3's in its netlist (clock gates on scan_en), its spare clusters (SP-6, SP-7), the order in which routed stages read extraction and constraints, and the SRAM clock buffers of the clock stage.
Global placement of the new netlist put the merge rule's logic in other places, and the revisions' patches, which are unchanged, were remade on it.
This record gives what that did to the merge path, what the eco stage now does about it, and what is still open.
Every figure is the worst setup slack at the slow corner of the flow's finish stage (``build/<revision>/finish/summary.txt``), in the work tree's build, unless a sign-off run is named.

The merge path on the new base
------------------------------

eco1's first layout on the new base (commit 9e27f26, the eco stage of release 1.3) missed setup by 1.797 ns, where the same flow at release 1.3's last commit gives +0.425 ns (sign-off +0.485 ns).
The path starts at ``u_deskew.status_slot_3`` (x 1,123 um), crosses 400 um to the b-side count logic at x 1,515 to 1,580 um, enters the patch, and leaves it for the base's fanout tree of the merge choice and ``u_deskew.merged_word`` at (1,495, 1,530) um.

.. list-table:: eco1's worst path, finish stage (ns)
   :header-rows: 1
   :widths: 40 20 20

   * - part
     - release 1.3 (9219c69)
     - new base, release 1.3's eco stage
   * - base cells up to the patch
     - 2.4
     - 3.2
   * - spare gates of the patch
     - 2.2 (6 gates, mostly one cluster)
     - 4.3 (7 gates over four clusters)
   * - base cells after the patch
     - 2.4
     - 2.4
   * - slack
     - +0.425
     - -1.797

In release 1.3 the base's merge logic lay within 300 um (x 860 to 1,140 um) and the patch took six spares of one cluster.
On the new base each gate's own mean place fell between clusters 110 um apart, so the chain passed back and forth between them, and drive-1 spare gates took 0.57 to 1.19 ns each on those wires.

What the eco stage does now
---------------------------

Each step was judged on eco1 at the finish stage, on the base of commit 9e27f26 with the parasitics and hold-margin changes.

.. list-table:: eco1, one step at a time
   :header-rows: 1
   :widths: 55 15 30

   * - eco stage
     - setup (ns)
     - kept
   * - release 1.3's, each gate nearest the mean place of what it connects to
     - -1.797
     - replaced
   * - a patch's connected gates placed as a group around one point
     - -1.491
     - yes
   * - the base pins that the patch moves to new nets moved first, so the readers count
     - -0.764
     - yes
   * - the group's gates filled cluster by cluster from its inputs to its outputs
     - -1.540
     - yes, as the start of the next step
   * - then each gate moved or swapped where the half perimeter of its nets is shorter
     - -0.639
     - replaced by the next metric
   * - a net that reaches more than 100 um from its driver moves its far loads behind a free spare buf_4
     - -0.329
     - yes
   * - the wire from each driver to each load in place of the half perimeter, which cannot tell where a driver sits on its net
     - -0.277
     - yes
   * - a spare buffer only within 40 um of the driver, since one farther off only moves the long wire ahead of itself
     - -0.041
     - yes (commit ea27a0b)

Three further ideas were tried and taken out again.

.. list-table:: eco1, ideas not kept
   :header-rows: 1
   :widths: 60 15 25

   * - idea
     - setup (ns)
     - why it failed
   * - the group's point weighted by the latest arrival at each input net's driver (the b-side arrives 0.8 ns after the a-side)
     - -0.064
     - the readers and the many a-side pins still pulled the group west
   * - the cluster where the latest input plus 0.005 ns/um of wire, and the wire on to the farthest reader, add up to least
     - -0.115
     - the readers' spread (x 1,160 to 1,420 um) dominated the choice
   * - spares moved along the worst path by the timer on wires estimated from placement
     - -0.127
     - the estimate read the merge path at +0.895 ns where the routed layout reads -0.041 ns, so it saw nothing to fix

With the SRAM clock buffers of commit c51ba34 the revisions gave eco1 +0.048, eco2 +0.091 with one capacitance miss (``u_rx_a.u_output.locked$_DFF_PP0_/Q``, 0.32 pF against 0.30 pF) and eco3 -2.125 ns.
The eco stage's timing work that followed (*Setup of the metal-only revisions on the new base*) chose buffers by the way to the far load and the worst slack first, kept the estimated worst slack in the wire pass, and left buffers for later steppings on nets with more than 1.5 ns of slack.
The scan-input delay cells of the shift-hold fix first went into the clock stage, which moved the whole base's tree and routing and gave eco1 -0.736 and eco3 -2.074 ns before that work (-0.228 and -0.591 ns after it); in the hold stage, with the hold cells, they leave the rest of the base as the route stage leaves it.

.. list-table:: The base and the revisions at commit ce31702, finish stage
   :header-rows: 1
   :widths: 16 18 18 48

   * - level
     - setup (ns)
     - hold (ns)
     - misses
   * - base
     - +0.112
     - +0.092
     - none; the worst path runs from the line reset synchronizer to the enable of u_tx_a.u_start_delay_gate
   * - eco1
     - +0.110
     - +0.092
     - none
   * - eco2
     - +0.099
     - +0.092
     - none
   * - eco3
     - +0.042
     - +0.092
     - none

Other changes the new base needed
---------------------------------

eco2's patch reads ``u_deskew.status_a_valid``, which has eight loads on the new base, the cells' fanout limit.
The patch script now reads such a net through a copy with room or its complement through a new inverter, and the eco stage moves a full net's nearest base loads behind the spare buffer with its new ones if that is still needed.
eco3's eco stage stopped with ODB-0440 because its start layout held eco2's buffer nets under the names it chose; buffer nets now take the first free name.

Not closed
----------

The margins are thin: eco3's +0.042 ns and the base's +0.112 ns at the finish stage leave little for sign-off's reading, and the outcome of the eco stage moves with every change of the base's placement.
The base's worst path, from the line reset synchronizer to a clock gate's enable, routes its last net over 1,363 um between two cells 277 um apart; routing the nets of near-critical paths first in the base's route stage is proposed and not done.
Sign-off's timing checks alone (``signoff run ... --only timing``, runs so-base, so-eco1, so-eco2 and so-eco3 at commit cdf60ec, whose layouts are those of ce31702) passed on all four levels:

.. list-table:: Sign-off timing at cdf60ec (ns)
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - setup, func, slow
     - hold, func / shift, fast
     - worst setup endpoint
   * - base
     - +0.182
     - +0.088 / +0.088
     - u_tx_a.u_start_delay_gate.u_cell/GATE
   * - eco1
     - +0.179
     - +0.088 / +0.088
     - the same
   * - eco2
     - +0.169
     - +0.089 / +0.089
     - the same
   * - eco3
     - +0.124
     - +0.089 / +0.089
     - u_deskew.merged_word[11], the merge path, on 7 spare gates and one spare buffer (release 1.3: 10 spare gates, +0.118)

eco1, eco2 and eco3 take 35, 111 and 42 spares, and after eco3 the dense region still holds a change like eco2 (793 spares left, ``make REVISION=eco3 spares-left``).
Whole sign-off runs of eco2 and eco3 were then made side by side with ``make REVISION=X signoff-revision SIGNOFF_JOBS=5`` in a work tree at commit 1893b41 (runs dev-eco2 and dev-eco3).
dev-eco2 gave **SIGNOFF PASS**, 31 passed (not applicable: levels, faults, record): power 73.57 mW, IR drop 0.14%, mutants 96.7% / 80.0%, 0 cells added, moved, resized or removed, setup +0.169 ns, hold +0.089 ns.
dev-eco3 had passed 20 checks (frozen, equivalence, slack, electrical, bench, routing, power among them) and was still in DRC, mutants and gate-level simulation when this record was written, so it has no verdict.
The two side by side peaked at 33.7 GiB of memory in use.
The base and eco1 had no whole sign-off on these layouts; the base's whole sign-off passed at b376473 (run dev-base-1), before the SRAM-clock and scan-input fixes.
