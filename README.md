# Chiloe-FMX

Chiloe-FMX is the fiber-ring channel multiplexer of the stage-rack interface chip.
It decodes two redundant RS(240,232) rings that run in opposite directions, deskews and merges them, forwards each ring to the next node with the local channels added, and delivers the dropped channels to the converter-port neighbor at a common fixed latency.
It is one flat block in IHP SG13G2 at 115.2 MHz (clk_line) with an APB3 register file on pclk, 57,546 placed cells, 2,917 of them spare and tie cells, and 15 SRAM macros of 512 x 32 bits.
Three revisions ship beside the base as changes of metal and via masks alone: eco1 changes the merge rule, eco2 adds sticky uncorrectable-codeword flags at register 0x030, and eco3, the stepping after eco2, carries both changes on eco2's layout.

![Routed block](doc/layout.png)

The picture shows the routed base layout of releases 1.2 and 1.3, which is the same (`make picture-final`): ring A on the west half, ring B mirrored on the east, codeword and local input buffers in the lower band, slot tables above them, the deskew pairs in the middle and the equalizer banks along the north edge.
The specification's floorplan chapter has a picture of the placed cells coloured by unit (`doc/placement_units.png`).

## Release 1.3

Release 1.3 is commit f2f2b2f.
It adds eco3, made on eco2's final layout with the spares that eco2 left free: eco2's patches and then eco1's give its sources, its gate-level patch is eco1's change taken against eco2's function, and its eco stage reroutes 81 nets of eco2's layout and no net that eco2 rerouted (`runs/eco3.rst`).
eco3 adds, moves, resizes and removes no cell of eco2's layout, and its GDS differs from eco2's on eight masks only, Via1 to Via4 and Metal2 to Metal5 (`make REVISION=eco3 mask-layers`).
The base, eco1 and eco2 are as release 1.2 has them: their GDS equal release 1.2's on every layer, and the revisions' spares, rerouted nets and mask reports are the same (`make release-compare`, `runs/release_compare.rst`).
One run of `make signoff` from a clean checkout of that commit with an empty build folder (run release-1.3, the flow at 4 threads, each sign-off run at 4 jobs, eco3's after eco2's) rebuilt the base and the three revisions from RTL to GDS and gave **SIGNOFF PASS** for the base, eco1, eco2 and eco3, and the project's own checks and the seed regression passed.
`signoff run --release` then passed on each of the four configurations.
The run, its verdicts, excerpts and eco3 beside eco1 and eco2 are in `runs/release_1_3.rst`.

Release 1.2 (commit 6aecc9d, `runs/release_1_2.rst`), release 1.1 (commit 1f4ef88, `runs/release_1_1.rst`) and release 1.0 (commit 0522588, `runs/release_1_0.rst`) stay the commits to build for their views.
Every output port of the base, eco1 and eco2 equals release 1.2's at every clock edge in all 34 bench runs (`make equal-outputs`), and the pins, their layers, positions and order equal release 1.0's floorplan (`make pin-check`).
Nothing stands in `signoff/pending`.

| target | limit | base | eco1 | eco2 | eco3 | source |
|---|---|---|---|---|---|---|
| power on the workload, typical corner | <= 80 mW | 75.06 mW | 75.04 mW | 75.11 mW | 75.09 mW | sign-off power |
| clk_line setup, slow / fast (func) | >= 0 ns | +0.583 / +2.294 ns | +0.485 / +2.294 ns | +0.582 / +2.294 ns | +0.118 / +2.294 ns | sign-off slack |
| hold, fast corner, func / shift | >= +0.02 ns | +0.099 / +0.070 ns | +0.099 / +0.070 ns | +0.098 / +0.067 ns | +0.096 / +0.067 ns | sign-off slack |
| shift setup at 40 ns, slow | >= 0 ns | +18.869 ns | +18.869 ns | +18.868 ns | +18.868 ns | sign-off slack |
| PHY port-register spread, slow / fast | <= 0.6 ns | 0.290 / 0.145 ns | 0.290 / 0.145 ns | 0.286 / 0.143 ns | 0.286 / 0.143 ns | `make clock-targets` |
| clk_line insertion delay, slow / fast | <= 3.0 ns | 2.264 / 1.063 ns | 2.264 / 1.063 ns | 2.275 / 1.068 ns | 2.275 / 1.068 ns | `make clock-targets` |
| static IR drop per rail, VDD / VSS | <= 3% | 0.16% / 0.23% | 0.16% / 0.23% | 0.16% / 0.23% | 0.16% / 0.23% | sign-off ir, chip feeds every 200 um on the TopMetal1 straps |
| one frame per 2,400 cycles per ring | <= 2,400 cycles | 2400 | 2400 | 2400 | 2400 | bench, workload run |
| hop latency, fixed | <= 320 cycles | 310 | 310 | 310 | 310 | bench, every run |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| die area (outline goal) | 5,397,300 to 5,397,400 um2 | 5,397,370 | 5,397,370 | 5,397,370 | 5,397,370 | sign-off goals |
| pins, layers, positions and order | those of release 1.0 | equal | equal | equal | equal | `make pin-check`; the revisions keep the base's pins (sign-off frozen) |
| placed standard cells | estimate about 31,000 | 57,546, 2,917 of them spare and tie cells | 57,546 | 57,546 | 57,546 | sign-off placement |
| made on | - | - | the base | the base | eco2 | the revision's start |
| cells added / moved / resized / removed against its start | 0 | - | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | 0 / 0 / 0 / 0 | sign-off frozen, goal eco_cells |
| spares used by the revision | - | - | 23 | 97, 2 of them flops | 31 | eco stage (`runs/metal_only.rst`, `runs/eco3.rst`) |
| masks changed against its start | metal and via only | - | Via1 to Via4, Metal2 to Metal5 | Via1 to Via4, Metal2 to Metal5 | Via1 to Via4, Metal2 to Metal5 | GDS on every layer (`make release-compare`, `make REVISION=eco3 mask-layers`), sign-off frozen |
| nets rerouted against its start | - | - | 69 | 332 | 81 | sign-off frozen |
| mutants, all / control | >= 85% / >= 70% | 96.7% / 90.0% | 96.7% / 90.0% | 96.7% / 80.0% | 96.7% / 85.0% | sign-off mutants |
| coverage, lines / branches | >= 90% | 98.4% / 91.3% | 98.4% / 91.3% | 98.4% / 91.4% | 98.4% / 91.4% | sign-off coverage |
| bench runs over seeds 1 to 30 | every seed passes | 330 of 330 | 360 of 360 | 330 of 330 | 360 of 360 | `make seed-regression` |

Every figure comes from run release-1.3, `make signoff` at commit f2f2b2f (`runs/release_1_3.rst`), the clock targets from `make clock-targets` and the seed counts from `make seed-regression` in the same run. The base's, eco1's and eco2's figures equal release 1.2's, since their layouts are the same; release 1.2's record is `runs/release_1_2.rst`.
The SRAMs have slow, typical and fast Liberty views in the kit, so no figure rests on a typical-only or abstract SRAM view.

## Open

These are known and not closed; the design review and the records in `runs/` give each one in full.

* The block holds 57,546 placed cells against the requirement's estimate of about 31,000: the two decoders are over half of the synthesized cells, the register file holds 1,024 mailbox flops, release 1.1's hold muxes and clock gates added about 2,800 synthesized cells, and release 1.2 adds 2,917 spare and tie cells and the hold target's delay cells, 3,095 placed cells in all (`runs/cell_budget.rst`, `runs/hold_margin.rst`, the specification's cell count and Spare cells chapter).
* eco3's merge path meets setup with +0.118 ns at sign-off (run eco3-trial), against +0.485 ns for eco1 on the base: eco3's synthesis maps the merge rule into cells that the spare set builds from two spares each, so the path passes ten spare gates instead of six (`runs/eco3.rst`).
* A later stepping that left a spare-held cell of an earlier one dead would find that spare free by its pins but named in the map, and its eco stage would stop (C3-5); no stepping does so today.
* Lattice points whose cluster would meet a macro's halo now hold a cluster at the nearest legal origin, and the share of registers more than one lattice pitch from every cluster fell from 10.94% to 1.45%; 78 of the 115 left lie at the east end of the south band, beyond the last general column (SP-6, `runs/spare_lattice.rst`).
* Every cluster holds a spare clock gate and a tie-high cell, but the gate-level patch stops on a register behind a clock gate that the base lacks, so no change can take a spare clock gate yet, and a gate whose spares run out stops the eco stage instead of being built from other spares (SP-7). The revisions' hold stage only times the block and has no repair with spare delay cells; all three revisions meet hold without one (SP-9).
* In the flow at commit 8729353 and after it, eco1's merge path misses setup at the slow corner (-1.995 ns before the spare changes, -1.746 ns with them), where the same flow at 9219c69 gives +0.425 ns: eco1's patch against the new base's netlist takes 22 cells and 24 spares, and its path passes seven spare gates (`runs/spare_lattice.rst`). eco2 and eco3 were not run on the new base.
* A new register's clock leaf is taken from its module's registers on the patch's clock; the patch carries no clock gate, so a gated new register would take the gating of the first such register (SP-4).
* Each revision makes eight masks new, Via1 to Via4 and Metal2 to Metal5. Metal5 changes because a changed net's own Metal5 wires go with it. Besides the changed nets, the eco stage routes again the nets that come within 0.2 um of a changed cell's pins (15 for eco1, 54 for eco2, 15 for eco3), so that those pins can be reached.
* The difference of about 0.03 ns at the registers behind the ring inputs is not the extraction's: the ring inputs' delay counts from the register nearest the mean clock arrival, which the flow picks before it reads parasitics and sign-off after, and on release 1.2's base the two picks read within 0.0075 ns (`runs/extraction_ring_inputs.rst`). Reading the parasitics first in the hold and finish stages would move the base's layout, so it waits for a release that may change the base; the hold stage keeps its extra margin there.
* The clock gates take scan_mode on their test enable, as the architecture asks, so every gate is open in capture too and a fault on logic that feeds only a gate's enable is not covered by a scan test (PW-4).
* The control-mutant figure of eco2 is 80% or 85% by the machine's load. Its mutant 94 is equivalent, so no test can kill it, and sign-off's proof of it needs 17 to 21 s of processor time against a fixed limit of 18 s that `patience` does not scale, which is sign-off's own limit and not the project's to change. The project's proof `tests/formal/framer_sync` shows the mutant equivalent with the time it needs (`runs/eco2_control_mutants.rst`).
* The proofs in `tests/formal` pass again and run in CI (`make formal`, about 6.5 minutes on two threads). select_wrap and mailbox_sent still take their clock as a free input and leave the transmitters' scan_en open, which allows more than the chip does, so their passes stand, but they spend about 330 s of that time in their base cases (run record Proofs under clock gates).
* The codeword buffers still write and read the parity words, because the decoder's unit bench checks the corrected parity words; skipping them would save about 0.6 mW.
* A few clock-gated groups spread over several hundred micrometres (the syndrome holding registers, the error tables, a root search), so their gate cannot sit by every flop; the median gate is 17 um from the centre of its registers.
* Under eco1 a mailbox window that spans two groups takes its words from the ring of each group, so with two senders in one frame the captured message mixes them, and firmware keeps one sender per frame (E1-1); a ring cut to zeros in mid-frame wins the rest of that frame's groups (E1-11). Both are now driven by eco1's runs mailbox and merge_rule, which check the specified behaviour.
* The removed reset of `u_local_in.b_read_q` changes no port, which `tests/formal/local_read` proves again with release 1.1's clock gates, the top's reset synchronizer and scan_en low (run records Mutant survivors and Proofs under clock gates).
* The counter wrap of eco2 (E2-12) is checked in the register file's unit bench, since the top-level bench may not reach inside the design to preload a counter. The read that meets a set (E2-3) assumes that a read crosses the APB interface in the same cycles as a write, which holds in the RTL and is not visible at the ports.
* No seed miscorrected a header's idle bit, so that path of the bench is unexercised, and which frame half takes a local input word accepted in the 16 cycles before an early frame start is not checked.
* The register file's unit bench runs in both simulators only through `make register-file-unit`, which is not a CI step, and the other unit benches were not run in the four-state simulator.
* A poisoned codeword that meets one or two more symbol errors on the next link is decoded as valid in about 3% of cases, the code's own miscorrection rate (P-3).
* `make signoff` runs three sign-off runs at a time and judges eco3 after eco2, since each run's own process holds about 7 GB; with three of them in DRC at once, memory in use reached 46.9 GiB of 47.2 in run release-1.3, and a 12 GB swap file added as a guard held 2.3 GB at most. Nothing heavy should run beside it.

## Using the repository

```
make ci          # what CI runs: model tests, sign-off of lock, design, bench, mutants and coverage, the revisions'
                 # patches and benches, the four-state run, the flow to placement with its checks, equivalence,
                 # scan shift and capture, early sign-off, the floorplan and scan targets and the proofs, in lanes
                 # side by side on at most 15 threads (runs/ci_time.rst)
make formal      # the proofs of the redundant mutants in tests/formal, logs in build/formal
make gds         # synthesis to the merged GDS of the base
make handoff     # GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of the routed base
make REVISION=eco1 eco-source    # the patched sources of a revision (eco1, eco2 or eco3), then
make REVISION=eco1 handoff       # its gate-level patch, metal-only eco stage on the spares and hand-off views; eco3
                                 # starts from eco2's layout, which it brings up to date first
make REVISION=eco1 mask-changes  # the wiring and nets that the revision changes against the base (and eco3 against eco2)
make REVISION=eco3 mask-layers   # the GDS against its start's and the base's on every layer; only metal and via may differ
make REVISION=eco3 spares-left   # the spares left after eco3 against a change like eco2
make release-compare             # the base, eco1 and eco2 against release 1.2, built from 6aecc9d in build/release-1.2
make spare-check # the base's placed and final spares against the spare plan
make seed-regression   # every bench run of the base and the three revisions over seeds 1 to 30
make pin-check   # every pin of the floorplan, and the pin order on each edge, against release 1.0's floorplan, which
                 # is built from commit 0522588 in build/release-1.0
make power-estimate            # workload power of the placed base at the typical corner, by class, from the
                               # activity of the workload run; ESTIMATE_STAGE=cts takes the clock tree in
make power-estimate-release    # the same on release 1.0's layout in build/release-1.0
make power-record POWER_RUN=build/signoff/chiloe_fmx   # power by class, unit, register group and macro of a
                                                       # sign-off run, with the load rates of the register groups
make release-compare   # the base's, eco1's and eco2's GDS on every layer, and each revision's spares, rerouted nets
                       # and mask changes, against release 1.2 built from commit 6aecc9d in build/release-1.2;
                       # COMPARE_REFERENCE=DIR takes a finished build of that release instead
make equal-outputs   # every bench run of the base, eco1 and eco2 on release 1.2's RTL and on this one, every output
                     # port at every clock edge
make clock-tree      # levels, buffers and gates of the routed clk_line tree; fails on an SRAM behind a gate
make scan-capture    # one capture clock between shifts on the placed netlist: a register behind a closed gate keeps
                     # its bit, every other takes its D, and each gate is seen closed and open or proved unable to
                     # show it (runs/scan_capture.rst); scan-capture-final does the same on the final netlist
make scan-enable-timing   # scan_en's edges at the clock gates' test enables and the flops' scan enables of the
                          # routed block, free in shift within the 10 ns scan port budget, at both corners
make register-file-unit   # the register file's unit bench in Verilator and in the four-state simulator, at UNIT_SEED;
                          # with REVISION=eco2 on the revision's patched copy (runs/register_file_four_state.rst)
make signoff     # every stage of the base and the three revisions, three sign-off runs side by side and eco3's after
                 # eco2's, the project's own checks and the seed regression; SIGNOFF_JOBS (5) sets the jobs of each
                 # sign-off run
```

`.ci/run` installs what it needs and calls `make ci`, which prints a closing line `N passed, N failed`.
The tools the project needs are the installed `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator, the Z3 solver and the IHP SG13G2 kit under `$PDK_ROOT`.
Build results go to `build/`, which may be a link to a cache folder; a revision builds in `build/eco1`, `build/eco2` or `build/eco3`.
`make signoff` took 3 h 30 min on 15 cores (run release-1.3, `runs/release_1_3.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `chiloe_pkg.sv` holds KES_PER_RING and the frame constants |
| `tb/` | the self-checking top-level testbench and the unit testbenches under `tb/unit/` |
| `model/` | the frame-level reference model, a next-state function, with its tests in `tests/model/` |
| `eco/` | each revision's RTL, model and bench changes as patches on the base |
| `constraints/` | SDC by mode (func, shift), by clock and by interface |
| `flow/` | the layout scripts: setup, floorplan, power grid, scan, placement with the spare cells and their plan, clock, routing, hold, finish, and the revisions' metal-only eco stage with its held routing |
| `tools/` | everything that names the team's tools: the make include, synthesis script, equivalence job and hooks |
| `signoff/` | the sign-off configurations of the base and the revisions, the locked limits, the supply feed points and the revisions' frozen-table exceptions (a pending list stands here only while a check misses) |
| `scripts/` | Python and Tcl scripts: stage stamps, the gate-level patch, the seed regression, checks of the floorplan, pins, spares, clock targets, GDS, hold paths, supply shapes, scan shift and capture, the held-wire DEF steps and the mask-change report, cell counts by class and unit, the workload's activity and power estimate |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something, with report excerpts in `runs/reports/` |
| `tests/` | model tests, the tests of the gate-level patch, the supply and pin comparisons, the report excerpts and the activity reader, proofs of the redundant mutants, the scan capture check's small netlist and the cases written by the project |
