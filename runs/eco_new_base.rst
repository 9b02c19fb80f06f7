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

On the base of the current head, with the SRAM clock buffers, the revisions give:

.. list-table:: Revisions on the current base, finish stage
   :header-rows: 1
   :widths: 16 18 18 48

   * - revision
     - setup (ns)
     - hold (ns)
     - misses
   * - eco1
     - +0.048
     - +0.093
     - none
   * - eco2
     - +0.091
     - +0.087
     - ``u_rx_a.u_output.locked$_DFF_PP0_/Q`` drives 0.32 pF against its limit of 0.30 pF
   * - eco3
     - -2.125
     - +0.093
     - the merge path: the base's b-side nand4 drives 1.5 ns into a spare 250 um away, and the patch's gates pass over five clusters whose nearer spares and buffers eco2 took

Other changes the new base needed
---------------------------------

eco2's patch reads ``u_deskew.status_a_valid``, which has eight loads on the new base, the cells' fanout limit.
The patch script now reads such a net through a copy with room or its complement through a new inverter, and the eco stage moves a full net's nearest base loads behind the spare buffer with its new ones if that is still needed.
eco3's eco stage stopped with ODB-0440 because its start layout held eco2's buffer nets under the names it chose; buffer nets now take the first free name.

Not closed
----------

eco3 misses setup and eco2 misses one capacitance limit, so release 1.4 is not signed off.
eco1's margin of +0.048 ns at the finish stage was not yet read by a sign-off run when this record was written.
The cause is the base's placement of the merge rule's two sides, 400 um apart, which no choice of drive-1 spares within the rules of a metal-only change recovers on eco3's start layout; a base that keeps the merge rule's inputs together, or more spare buffers in the dense clusters, are the next candidates.
