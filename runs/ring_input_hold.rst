Hold at the ring input registers, flow against sign-off
=======================================================

The ring inputs' delays count from the clk_line register nearest the mean clock arrival, which ``at_mean_arrival`` picks when the constraints are read.
In release 1.3 the flow's routed stages read the constraints before their extraction and sign-off after, so the two picked different reference registers and read the ring input registers' hold about 0.005 ns apart, and release 1.1's base up to 0.033 ns apart (*Extraction at the ring input registers*).
The routed stages now read their extraction first: the hold and finish stages, the revisions' timing stage, the hand-off constraints and timing models, the hold-path report and ``scripts/ring_input_hold.tcl`` as the finish stage reads the block.
The hold stage's extra 0.025 ns of repair margin at these registers, which stood for the unexplained difference, is dropped.

``make ring-input-hold`` times the 64 ring input registers' D pins in the finish stage's reading and compares each with a sign-off run's fast-corner table of the functional mode, and fails if any differs by more than 0.005 ns.
The registers behind the local stream inputs are reported beside them and not judged, since they are timed through other logic.

.. list-table:: Flow's slack less sign-off's, fast corner, func mode (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout and reading
     - ring input registers (64)
     - worst at sign-off, in the flow
     - local stream registers
   * - release 1.3's base (run release-1.3), read with release 1.3's scripts (constraints first)
     - +0.0034 to +0.0075, FAIL
     - +0.1135, +0.1195
     - -0.0056 to +0.0079
   * - base at 845d5a4 with the extraction first (sign-off run of timing and crossings only)
     - -0.0030 to +0.0014, PASS
     - +0.0793, +0.0800
     - -0.0131 to +0.0022
   * - base at b376473 (run dev-base-1, the whole sign-off of that base)
     - -0.0028 to +0.0028, PASS
     - +0.0986, +0.0982
     - -0.0102 to +0.0055

Release 1.3's reading was made with that release's ``flow``, ``scripts`` and ``constraints`` on its own build and sign-off run, and it is the case on which the check is seen to fail.
The 0.005 ns that remain between flow and sign-off on the ring inputs are the two extractions' and the two timers' own differences, which the record of release 1.2 measured on one net.

Not checked
-----------

Only the functional mode at the fast corner is compared; sign-off's shift-mode table gives the ring input registers the same slack.
The local stream registers read up to 0.013 ns more pessimistically in the flow, which costs repair only, and their cause was not traced.
The reference register that each side picks is not printed by the flow's timer, so the match is shown by the slacks alone.
