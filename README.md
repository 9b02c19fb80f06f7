# Chiloe-FMX

Chiloe-FMX is the fiber-ring channel multiplexer of the stage-rack interface chip.
It decodes two redundant RS(240,232) rings that run in opposite directions, deskews and merges them, forwards each ring to the next node with the local channels added, and delivers the dropped channels to the converter-port neighbor at a common fixed latency.
It is one flat block in IHP SG13G2 at 115.2 MHz (clk_line) with an APB3 register file on pclk and 15 SRAM macros of 512 x 32 bits.
Three revisions ship beside the base as changes of metal and via masks alone: eco1 changes the merge rule, eco2 adds sticky uncorrectable-codeword flags at register 0x030, and eco3, the stepping after eco2, carries both changes on eco2's layout.

![Routed block](doc/layout.png)

The picture shows the routed base at the head of `main` (drawn by `scripts/layout_picture.tcl`, as `make picture-final` does, from the layout of 60fbf4c): ring A on the west half, ring B mirrored on the east, codeword and local input buffers in the lower band, slot tables above them, the deskew pairs in the middle and the equalizer banks along the north edge.

## Releases

| release | commit | record |
|---|---|---|
| 1.3 | f2f2b2f | `runs/release_1_3.rst` |
| 1.2 | 6aecc9d | `runs/release_1_2.rst` |
| 1.1 | 1f4ef88 | `runs/release_1_1.rst` |
| 1.0 | 0522588 | `runs/release_1_0.rst` |

Each release is one `make signoff` from a clean checkout of its commit with an empty build folder, followed by `signoff run --release` on each configuration.
Release 1.3 gave **SIGNOFF PASS** for the base, eco1, eco2 and eco3 in both; its figures are in its record.
The head of `main` is not a release: release 1.4, which is to carry the changes below, has not been made.

## The head of main

Since release 1.3 the base has changed four times.
First, the changes planned for release 1.4: the clock gates take scan_en on their test enable, so a gated register holds in capture when its enable is low (`make scan-capture`, `runs/scan_capture.rst`); routed stages read their extraction before the constraints (`make ring-input-hold`, `runs/ring_input_hold.rst`); every lattice point on a macro's halo holds a spare cluster, with clock-gate and tie-high spares (`runs/spare_lattice.rst`); the proofs of `tests/formal` run in CI (`runs/formal.rst`); and `make signoff` judges two levels at a time within 42 GiB (`runs/base_1_4_signoff.rst`).
Second, seven port faults were repaired in the RTL and laid out once with the revisions remade on the new base (`runs/port_faults.rst`): the merge now starts in the first frame both rings are used, a loc_out stream is whole for any slot table, every transmitter frame start comes 14 cycles before its sync word, both transmitters follow TX_OFFSET, a mailbox message that one ring misses is dropped, the frame at a lock loss is idle, and an APB access cut by presetn takes effect as issued or not at all.
The clock targets are now measured on the flow's extraction, with sign-off's cut resistances, and the tree's branches are bounded to 1,000 um, which brought the PHY port registers' spread from 0.630 ns to 0.293 ns (`runs/clock_targets_extraction.rst`).
Third, the two faults that the port repairs left were mended and laid out once more, with the revisions remade on the new base (`runs/stream_queues_window_group.rst`): a transmitter counts its mailbox window as sent only once the codeword group that holds the window's last word has left whole, and each equalizer bank reads its channels into a queue of eight words, so that every loc_out stream is whole for any slot table while the neighbor holds loc_out_ready high in at least 40 of any 240 consecutive cycles.
The hold stage now repairs setup once more on the routed extraction, where nets that cross an SRAM column are routed around it.
Fourth, the transmit mailbox no longer drops a message whose window lies in the frame's last codeword group when the frame after the tied one takes a new counter: a transmitter whose window group is still on its way to the port counts as sending, whatever the counter of the frame it has started (`runs/mailbox_last_group.rst`). This was laid out once more, with the revisions remade on the new base.
Every ECO patch and script in the tree serves the new layout; none is left that only an earlier layout needs.

## Targets and results at the head

Every figure comes from one `make signoff SIGNOFF_ARGS=--record SIGNOFF_SEED_JOBS=5` from a clean clone at commit 60fbf4c (run lastgroup-1), which judged the base and the three revisions remade on it; the spread and insertion delay come from `make clock-targets` on those layouts, run by the same `make signoff` (`runs/mailbox_last_group.rst`, `runs/clock_targets_extraction.rst`).

| target | limit | base | eco1 | eco2 | eco3 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| power on the workload, typical corner | <= 80 mW | 73.28 mW | 73.27 mW | 73.28 mW | 73.27 mW |
| clk_line setup, slow corner (func) | >= 0 ns | +0.203 ns | +0.203 ns | +0.203 ns | +0.203 ns |
| hold, fast corner, func / shift | >= +0.02 ns | +0.093 / +0.093 ns | +0.093 / +0.093 ns | +0.094 / +0.094 ns | +0.095 / +0.095 ns |
| PHY port-register spread, slow | <= 0.6 ns | 0.291 ns | 0.291 ns | 0.291 ns | 0.291 ns |
| clk_line insertion delay, slow | <= 3.0 ns | 2.479 ns | 2.479 ns | 2.480 ns | 2.480 ns |
| static IR drop, worst rail | <= 3% | 0.14% | 0.14% | 0.14% | 0.14% |
| frame interval / hop latency | <= 2,400 / <= 320 cycles | 2,400 / 310 | 2,400 / 310 | 2,400 / 310 | 2,400 / 310 |
| DRC, LVS, router violations | clean | clean | clean | clean | clean |
| placed cells | estimate about 31,000 | 60,035 | 60,035 | 60,035 | 60,035 |
| cells added, moved, resized, removed against its start | 0 | - | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| spares used / nets rerouted | - | - | 47 / 131 | 95 / 346 | 29 / 84 (against eco2's layout) |
| mutants, all / control | >= 85% / >= 70% | 96.7% / 80.0% | 96.7% / 80.0% | 96.7% / 80.0% | 96.7% / 85.0% |
| coverage, lines / branches | >= 90% | 98.2% / 91.8% | 98.2% / 91.8% | 98.3% / 91.9% | 98.3% / 91.9% |

All four levels give **SIGNOFF PASS** in one `make signoff` at 60fbf4c, and the project's checks that it runs beside them pass, but the head is not a release: `signoff run --release` was not run, `signoff/pending` still lists equal-outputs, and the seed regression of that run was completed by a second run beside it (see Open).

## Open

* Release 1.4 has not been made. The `make signoff` at 60fbf4c (lastgroup-1) judged every level with SIGNOFF PASS, but `signoff run --release` was not run, since `signoff/pending` still lists equal-outputs, and that run's own seed regression was stopped once a second run beside it had covered the seeds it had not reached (`runs/mailbox_last_group.rst`).
* A frame cut short by a follow start can lose the adds of its last words, and a cut stream discards up to 32 words already read (`runs/port_faults.rst`).
* ring_tx keeps its own copy of the receive output's counter-load rule to predict a forwarded start (`runs/port_faults.rst`).
* The port cases share one bench run; between cases the line domain is reset and the bench's models start afresh, the transmit port monitor included. eqload covers delays 0 and 6 only (`runs/port_faults.rst`). mbxcut cuts only ring B's group, and eqslow never crowds bank 2 and places its 40-in-240 neighbor at three phases only (`runs/stream_queues_window_group.rst`).
* After a slow start a loc_out channel can wait about 235 cycles for a crowded bank, and no bench case counts the cycles with loc_out_ready high and no word offered (EQ-2, `doc/design_review.rst`).
* A mailbox window can be reported sent across an upstream header jump within the tied frame, carried under different counters on the two rings (MB-2, `doc/design_review.rst`). mbxlast requires exactly that outcome for a tied frame whose forwarded header the flywheel has not loaded, as the Interface ties the message to the transmitters' counter (`runs/mailbox_last_group.rst`).
* mbxlast moves counters forward only, by 2 frames or more and with an even catch-up on ring B, because the bench's local input window follows the port headers; its last-group pairs with ring A changing use one idle delay (846 cycles), and its pairs with both rings forwarding have no group-8 partner (`runs/mailbox_last_group.rst`).
* The equalizer's mutant 16 (issued_2 without its reset) changes loc_out_data while loc_out_valid is low, so its proof compares that output only with valid high (`runs/formal.rst`).
* `signoff/pending` lists `make equal-outputs`, whose 48 runs differ from release 1.3's as the repairs require; it was not run again since the port repairs.
* CI passed at 1f499cb, the last landing. `.ci/run` from a clean clone of 60fbf4c with an empty HOME passed 16 of 16 steps in 1,047 s (run ci-lastgroup, `runs/mailbox_last_group.rst`); the later commits change records, documents, `runs/signoff.csv`, `signoff/pending` and the layout picture, and CI has not run on them here.
* The seed regression of lastgroup-1 was completed by a second run beside it: seeds 1 to 25 in the first and 26 to 30 in the second, all 1,440 simulations passing; stopping the first also stopped `make signoff` before its closing summary, whose memory check was then run by hand (40.7 GiB, within 42 GiB), and no stamp was written (`runs/mailbox_last_group.rst`).
* The eco stage's outcome moves with every change of the base's placement; a change of the base must be followed by all three revisions again (`runs/eco_new_base.rst`).
* The base holds 60,035 placed cells against the estimate of about 31,000 (`runs/cell_budget.rst`, `runs/spare_lattice.rst`).
* 85 of the 141 clock gates gate registers that also hold through their own logic, so a closed gate cannot be seen in capture (`runs/scan_capture.rst`).
* 115 registers (1.45%) lie more than one lattice pitch from a spare cluster (`runs/spare_lattice.rst`).
* No patch can take a spare clock gate yet (SP-4), and the revisions' hold stage has no repair with spare delay cells (SP-9).
* A later stepping that left a spare-held cell of an earlier one dead would stop its eco stage (C3-5, `doc/design_review.rst`).
* eco2's control-mutant figure is 80% or 85% by the machine's load, from sign-off's fixed proof limit (`runs/eco2_control_mutants.rst`).
* The registers behind the local stream inputs read up to 0.014 ns more pessimistically in the flow than at sign-off; only the ring inputs are held to 0.005 ns (`runs/ring_input_hold.rst`).
* select_wrap and mailbox_sent take their clock as a free input (`runs/formal.rst`).
* The codeword buffers still write and read the parity words, about 0.6 mW (`runs/power_steps.rst`).
* A few clock-gated groups spread over several hundred micrometres (`runs/power_steps.rst`).
* eco2's counter wrap (E2-12) is checked only in the register file's unit bench, and its read against a set (E2-3) is not visible at the ports (`doc/design_review.rst`).
* No seed miscorrects a header's idle bit, so that bench path is unexercised (`runs/seed_regression.rst`).
* Only the register file's unit bench runs in the four-state simulator (`runs/register_file_four_state.rst`).
* A poisoned codeword that meets one or two more symbol errors on the next link is decoded as valid in about 3% of cases, the code's own miscorrection rate (P-3, `doc/design_review.rst`).

## Using the repository

```
make ci               # what CI runs (runs/ci_time.rst)
make gds              # synthesis to the merged GDS of the base
make handoff          # GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of the routed base
make REVISION=eco1 eco-source      # a revision's patched sources (eco1, eco2 or eco3), then
make REVISION=eco1 revision-layout # its gate-level patch, metal-only eco stage and hand-off views
make signoff          # every stage of the base and the three revisions, their sign-off and the project's checks
make clock-targets    # PHY port-register spread and insertion delay on the flow's extraction, both modes
make scan-capture     # one capture clock between shifts on the placed netlist (scan-capture-final: final netlist)
make ring-input-hold  # the flow's hold at the ring-input registers against a sign-off run's
make spare-check      # the placed and final spares against the spare plan
make pin-check        # pins, layers, positions and order against release 1.0's floorplan
make equal-outputs    # every output port at every clock edge of every bench run against REFERENCE_COMMIT
make formal           # the proofs in tests/formal
make seed-regression  # every bench run of the base and the revisions over seeds 1 to 30
```

`.ci/run` installs what it needs and calls `make ci`, which prints a closing line `N passed, N failed`.
The project needs the installed `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator, SymbiYosys with z3 and the IHP SG13G2 kit under `$PDK_ROOT`.
Build results go to `build/`, which may be a link to a cache folder.
The specification is `doc/plan.rst`, the interface `doc/interface.rst`, the integration notes `doc/integration.rst` and the design review `doc/design_review.rst`; `runs/README.rst` lists every run record.
