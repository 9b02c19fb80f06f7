Second whole sign-off
=====================

Run ``signoff-full2`` judged the routed base layout again, once the bench passed, with the chip's supply feeds as power sources and the allow list in place (configuration of commit 3c14507, 5 cores, 62 minutes).
It recorded runs/signoff.csv.
The verdicts, with times taken out, are in ``reports/signoff_full2_verdicts.txt``.

29 checks passed, among them bench, coverage, mutants, equivalence, rtl, crossings, every timing check in both modes at the slow, typical and fast corners, routing, antenna, DRC, LVS, power and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func slow / fast
     - +0.968 / +2.259 ns
   * - hold slack, func slow / fast
     - +0.305 / +0.015 ns
   * - hold slack, shift slow / fast
     - +0.257 / +0.015 ns
   * - port skew from the mean, clk_line latency, worst clock slew
     - 0.094 ns, 1.831 ns, 66 ps
   * - power on the workload
     - 95.1 mW (39.0 mW in the SRAMs, 11.9 mW in the clock)
   * - static IR drop, worst rail
     - 0.143% (1.72 mV), fed at 272 VDD and 262 VSS points
   * - placed cells, logic cells, utilization
     - 53,355, 36,582, 49.8%
   * - frame interval, hop latency
     - 2,400 and 310 cycles

The one failure, gatesim on the final netlist for ``test=errors``, came from the bench being edited while the run was under way: the gate-level copy of that run was built from an intermediate version that judged the STATUS register two frames too early after a relock.
The bench as committed passes that run on the RTL (run ``signoff-bench3``), and the next whole run (``signoff-full3``) judges the final bench.

Mutants: 28 of 30 over all modules and 15 of 20 in control logic were caught after three bench additions (a header hit inside a failed group 0, a mailbox window whose first group failed, and five syncs three bits off).
The survivors and why no test reaches them:

* ``ring_tx.sv`` group counter wrap constant: every frame start restarts the counter before it could wrap.
* ``rx_decoder.sv`` ``group_last`` stuck at 1 in the lock pipeline: not analysed further.
* ``ring_tx.sv`` ``mbx_sent_next`` in ``mbx_done``: the armed-frame match already allows one sent pulse per message.
* ``apb_slave.sv`` ``apb_psel && apb_penable`` in ``transfer_done``: apb_pready is high only in an access phase, so the term is redundant with this master.
* ``deskew_merge.sv`` ``a_waiting`` in ``step_a``, ``ring_tx.sv`` ``last_word`` in ``jump`` and ``mailbox_rx.sv`` the capture abort: each needs a timeline step, a transmitter realign or a merge stop inside a mailbox window at one frame position, which no run produces yet.
