# Chiloe-FMX

Chiloe-FMX is the fiber-ring channel multiplexer of the stage-rack interface chip.
It decodes two redundant RS(240,232) rings that run in opposite directions, deskews and merges them, forwards each ring to the next node with the local channels added, and delivers the dropped channels to the converter-port neighbor at a common fixed latency.
It is one flat block in IHP SG13G2 at 115.2 MHz (clk_line) with an APB3 register file on pclk and 15 SRAM macros of 512 x 32 bits.
Three revisions ship beside the base as changes of metal and via masks alone: eco1 changes the merge rule, eco2 adds sticky uncorrectable-codeword flags at register 0x030, and eco3, the stepping after eco2, carries both changes on eco2's layout.

![Routed block](doc/layout.png)

The picture shows the routed base at the head of `main` (`make picture-final` on the layout of 42abae6): ring A on the west half, ring B mirrored on the east, codeword and local input buffers in the lower band, slot tables above them, the deskew pairs in the middle and the equalizer banks along the north edge.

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

Since release 1.3 the base has changed three times.
First, the changes planned for release 1.4: the clock gates take scan_en on their test enable, so a gated register holds in capture when its enable is low (`make scan-capture`, `runs/scan_capture.rst`); routed stages read their extraction before the constraints (`make ring-input-hold`, `runs/ring_input_hold.rst`); every lattice point on a macro's halo holds a spare cluster, with clock-gate and tie-high spares (`runs/spare_lattice.rst`); the proofs of `tests/formal` run in CI (`runs/formal.rst`); and `make signoff` judges two levels at a time within 42 GiB (`runs/base_1_4_signoff.rst`).
Second, seven port faults were repaired in the RTL and laid out once with the revisions remade on the new base (`runs/port_faults.rst`): the merge now starts in the first frame both rings are used, a loc_out stream is whole for any slot table, every transmitter frame start comes 14 cycles before its sync word, both transmitters follow TX_OFFSET, a mailbox message that one ring misses is dropped, the frame at a lock loss is idle, and an APB access cut by presetn takes effect as issued or not at all.
The clock targets are now measured on the flow's extraction, with sign-off's cut resistances, and the tree's branches are bounded to 1,000 um, which brought the PHY port registers' spread from 0.630 ns to 0.293 ns (`runs/clock_targets_extraction.rst`).
Third, the two faults that the port repairs left were mended and laid out once more, with the revisions remade on the new base (`runs/stream_queues_window_group.rst`): a transmitter counts its mailbox window as sent only once the codeword group that holds the window's last word has left whole, and each equalizer bank reads its channels into a queue of eight words, so that every loc_out stream is whole for any slot table while the neighbor holds loc_out_ready high in at least 40 of any 240 consecutive cycles.
The hold stage now repairs setup once more on the routed extraction, where nets that cross an SRAM column are routed around it.
Every ECO patch and script in the tree serves the new layout; none is left that only an earlier layout needs.

## Targets and results at the head

Every figure comes from the sign-off runs with `--record` on one layout of the base and the revisions remade on it, at commit 42abae6: run queues-1 (`make signoff` from a clean clone) for the base, and runs queues-eco1, queues-eco2 and queues-eco3 for the revisions; the spread and insertion delay come from `make clock-targets` on those layouts (`runs/stream_queues_window_group.rst`, `runs/clock_targets_extraction.rst`).

| target | limit | base | eco1 | eco2 | eco3 |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| power on the workload, typical corner | <= 80 mW | 73.96 mW | 73.92 mW | 73.97 mW | 73.94 mW |
| clk_line setup, slow corner (func) | >= 0 ns | +0.528 ns | +0.528 ns | +0.528 ns | +0.528 ns |
| hold, fast corner, func / shift | >= +0.02 ns | +0.091 / +0.091 ns | +0.091 / +0.091 ns | +0.091 / +0.091 ns | +0.091 / +0.091 ns |
| PHY port-register spread, slow | <= 0.6 ns | 0.321 ns | 0.321 ns | 0.330 ns | 0.330 ns |
| clk_line insertion delay, slow | <= 3.0 ns | 2.726 ns | 2.726 ns | 2.726 ns | 2.726 ns |
| static IR drop, worst rail | <= 3% | 0.14% | 0.14% | 0.14% | 0.14% |
| frame interval / hop latency | <= 2,400 / <= 320 cycles | 2,400 / 310 | 2,400 / 310 | 2,400 / 310 | 2,400 / 310 |
| DRC, LVS, router violations | clean | clean | clean | clean | clean |
| placed cells | estimate about 31,000 | 61,757 | 61,757 | 61,757 | 61,757 |
| cells added, moved, resized, removed against its start | 0 | - | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 |
| spares used / nets rerouted | - | - | 29 / 70 | 96 / 312 | 32 / 83 (against eco2's layout) |
| mutants, all / control | >= 85% / >= 70% | 96.7% / 80.0% | 96.7% / 85.0% | 96.7% / 80.0% | 96.7% / 80.0% |
| coverage, lines / branches | >= 90% | 98.1% / 91.7% | 98.1% / 91.7% | 98.1% / 91.7% | 98.1% / 91.7% |

All four levels give **SIGNOFF PASS** at 42abae6, and the project's checks run beside them pass, but the head is not a release: the revisions were judged by `make REVISION=ecoN signoff-revision` after the revision lanes of the `make signoff` run were stopped, the seed regression ran only in part (see Open), and `signoff run --release` was not run.

## Open

* Release 1.4 has not been made: one `make signoff` from a clean checkout at one commit, every level in it, and `signoff run --release` on each level. The `make signoff` at 42abae6 (queues-1) judged the base; its revision lanes were stopped by mistake and the revisions were judged by `make REVISION=ecoN signoff-revision` in the same clone (`runs/stream_queues_window_group.rst`).
* A frame cut short by a follow start can lose the adds of its last words, and a cut stream discards up to 32 words already read (`runs/port_faults.rst`).
* ring_tx keeps its own copy of the receive output's counter-load rule to predict a forwarded start (`runs/port_faults.rst`).
* The port cases share one bench run; between cases the line domain is reset and the bench's models start afresh, the transmit port monitor included. eqload covers delays 0 and 6 only (`runs/port_faults.rst`). mbxcut cuts only ring B's group, and eqslow never crowds bank 2 and places its 40-in-240 neighbor at three phases only (`runs/stream_queues_window_group.rst`).
* After a slow start a loc_out channel can wait about 235 cycles for a crowded bank, and no bench case counts the cycles with loc_out_ready high and no word offered (EQ-2, `doc/design_review.rst`).
* A mailbox window can be reported sent across an upstream header jump within the tied frame, carried under different counters on the two rings (MB-2, `doc/design_review.rst`).
* The equalizer's mutant 16 (issued_2 without its reset) changes loc_out_data while loc_out_valid is low, so its proof compares that output only with valid high (`runs/formal.rst`).
* `signoff/pending` lists two project checks that do not pass: `make equal-outputs`, whose 48 runs differ from release 1.3's as the repairs require (not run again since the port repairs), and the seed regression, which was not run in full.
* CI last ran in full at 42abae6 (run ci-queues-2, 16 of 16 passed, `runs/ci_time.rst`); the later commits change the bench's transmit port monitor, add the proof `equalizer_queue` to the proofs that CI runs (its five tasks passed by hand in 108 s) and change documents, and no CI run of them was completed here.
* The seed regression ran 501 of its 1,440 simulations on the bench of 50ee657, all passing, and one more passed when run again alone; the rest were not run (`runs/stream_queues_window_group.rst`).
* The eco stage's outcome moves with every change of the base's placement; a change of the base must be followed by all three revisions again (`runs/eco_new_base.rst`).
* The base holds 61,757 placed cells against the estimate of about 31,000 (`runs/cell_budget.rst`, `runs/spare_lattice.rst`).
* 85 of the 141 clock gates gate registers that also hold through their own logic, so a closed gate cannot be seen in capture (`runs/scan_capture.rst`).
* 115 registers (1.45%) lie more than one lattice pitch from a spare cluster (`runs/spare_lattice.rst`).
* No patch can take a spare clock gate yet (SP-4), and the revisions' hold stage has no repair with spare delay cells (SP-9).
* A later stepping that left a spare-held cell of an earlier one dead would stop its eco stage (C3-5, `doc/design_review.rst`).
* eco2's control-mutant figure is 80% or 85% by the machine's load, from sign-off's fixed proof limit (`runs/eco2_control_mutants.rst`).
* The registers behind the local stream inputs read up to 0.013 ns more pessimistically in the flow than at sign-off; only the ring inputs are held to 0.005 ns (`runs/ring_input_hold.rst`).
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
