Register file unit bench in four states
=======================================

The register file's unit bench drives register_file through its own APB master, with the table stand-in on the host port and both resets under its control.
Its APB monitor samples the bus 0.25 ns after every falling pclk edge and fails any pready outside an access phase.
From release 1.0 on, the bench passed in Verilator, which its script runs, and reported four such failures in the four-state simulator, with and without eco2.
The fault lay in the bench, and the RTL is unchanged.

Cause
-----

The master started an access at once, without waiting for a pclk rise, while a flag said that it had just left the bus 1 ns after a rise.
The flag was set at the end of every access and cleared only at the start of the next one, so it stayed set while other steps let time pass.
Each line reset trial forks the access against a reset pulse that starts 1 ns after a rise.
The access ends with pslverr before the pulse does, and the trial goes on from the end of the pulse, 101 ns plus the delay after that rise.
With a delay of 119.0 ns the pulse ends exactly on a pclk rise, and the next access raised psel in the time step of that rise.
This is the only delay of the sweep (0 to 319.6 ns in steps of 1.7 ns) that ends the pulse on a rise, and the sweep runs once for each of the four access kinds, which gives the four failures at every seed.

The order in which processes woken in one time step run is left open by the language (IEEE 1800-2017, section 4.7, Nondeterminism).
In both simulators the slave's clocked process saw psel already high at that rise and, with the line domain still in reset, answered with pready and pslverr at once.
In Verilator the master's wait for a rise also caught that same rise, so penable followed 1 ns later and the monitor saw a complete access.
The four-state simulator had already changed the clock, so the master waited one more cycle before penable and the monitor saw pready in a setup phase.
The slave then took the still-pending setup phase a second time at the next rise.
Both orders are legal, so neither simulator is at fault, and the slave's answer is one of the two outcomes that an input changing at the clock edge allows.
Seed 1 of the base in the four-state simulator, with a trace of the bus added to a copy of the old bench::

  603531000 EV pclk=1 psel=0 pen=0 pready=0 pslverr=0 rst_line_n=0 at_edge=1
  603550000 EV pclk=1 psel=0 pen=0 pready=0 pslverr=0 rst_line_n=1 at_edge=1
  603550000 EV pclk=1 psel=1 pen=0 pready=0 pslverr=0 rst_line_n=1 at_edge=0
  603550000 EV pclk=1 psel=1 pen=0 pready=1 pslverr=1 rst_line_n=1 at_edge=0
  603560250 FAIL pready outside an access phase
  603571000 EV pclk=1 psel=1 pen=1 pready=1 pslverr=1 rst_line_n=1 at_edge=0

Verilator, in the same trial, shows ``603551000 EV pclk=1 psel=1 pen=1 pready=1 pslverr=1 rst_line_n=1 at_edge=0`` after the same rise.

Fix
---

The master now keeps the time at which it last left the bus 1 ns after a rise, and starts an access at once only in that same time step.
At any other time it waits for the next rise and starts 1 ns after it, so psel never changes in the time step of a rise.
The flag clears after the forks of the other reset trials covered the same hazard case by case, and they are gone.
A guard in the master fails every setup phase that starts in the time step of a pclk rise.
The guard takes the rise times from the clock period, not from an edge event, so that it cannot race the clock itself.

Accesses that used to start at once after line-clock steps now wait for the next rise, which moves later steps by up to one pclk cycle against clk_line.
The line reset trials therefore split differently between normal completion and pslverr (410 and 346 before, 405 and 351 after, at seed 1 in the four-state simulator).
The hunks of eco2's bench patch for this bench moved by eight lines and were written again with the same content.

The bench runs in both simulators with ``make register-file-unit``, and with ``REVISION=eco2`` on the revision's patched copy, at the seed given by UNIT_SEED (1 by default).
The bench script takes a simulator command as its third argument, in which ``{files}``, ``{top}`` and ``{seed}`` stand for its file list, top module and seed.
The make target fills it with the four-state simulator's command, which is kept with the other tool settings.

Results
-------

.. list-table::
   :header-rows: 1

   * - bench
     - simulator
     - seeds
     - before
     - after
   * - base
     - Verilator
     - 1 to 8
     - pass
     - pass
   * - base
     - four-state
     - 1 to 8
     - 4 failures at each seed
     - pass
   * - eco2
     - Verilator
     - 1 to 8
     - pass
     - pass
   * - eco2
     - four-state
     - 1 to 8
     - 4 failures at each seed
     - pass

Before, at seed 1 of the base in the four-state simulator::

  603560250 FAIL pready outside an access phase
  1821740250 FAIL pready outside an access phase
  3039900250 FAIL pready outside an access phase
  4257840250 FAIL pready outside an access phase
  line reset trials: 410 completed normally, 346 with pslverr
  register_file: 19712 passed, 4 failed

After, the same run::

  line reset trials: 405 completed normally, 351 with pslverr
  apb reset trials: 481 accesses cut
  register_file: 19715 passed, 0 failed

The pass counts differ by a few between seeds and simulators, since the random data decides how many reads in the reset trials are compared.
``make revision-benches`` passed after the change (lock, design and bench of eco1 and eco2, three checks each).

Seen to fail
------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - guard in the master
     - the old master, which trusts the flag, with the guard added
     - ``603550000 FAIL setup phase starts in the time step of a pclk rise`` and three more, in Verilator as well as in the four-state simulator
   * - ``make register-file-unit``
     - the old bench
     - Verilator passes, the four-state run reports ``register_file: 19712 passed, 4 failed`` and make exits with 2

Not checked
-----------

* The other unit benches (deskew and equalizer, transmitter units) were not run in the four-state simulator.
* ``make register-file-unit`` is not a step of CI.
* Seeds above 8 were not run, and eco1 was not run because it changes neither this bench nor the register file.
