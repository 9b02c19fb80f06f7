Early sign-off cannot read the placed DEF
=========================================

The first early sign-off of the placed block stopped before any check ran::

    ERROR sdc          0 of 1 items passed, 2 s
            error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

The layout scripts read the technology LEF of the PDK, whose generated via rule from Metal5 to TopMetal1 is called viaTop1Array, and the power grid uses it.
Sign-off reads the DEF against the technology LEF of the flow's IHP platform, where the same rule is called viagen56, so the DEF does not parse.
The two files also differ in the TopMetal1 pitch and in a spacing table, so the layout must be built on the LEF that sign-off checks against.

The fix is to read ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef`` and ``sg13g2_stdcell.lef`` in the layout setup, with the SRAM LEFs from the PDK as before.
A trial on a copy of the layout scripts with only that change gave:

.. list-table::
   :header-rows: 1

   * - check
     - PDK LEF
     - platform LEF
   * - sdc
     - error
     - 21 of 21 passed
   * - constrained
     - error
     - 19 of 19 passed
   * - exceptions
     - error
     - 3 of 3 passed

The verdict with the platform LEF is SIGNOFF PARTIAL, the best that an early run gives.
The layout scripts themselves have not been changed yet, so CI still fails this step.
