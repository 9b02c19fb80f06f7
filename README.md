# Chiloe-FMX

Chiloe-FMX is the fiber-ring channel multiplexer of the stage-rack interface chip.
It decodes two redundant RS(240,232) rings that run in opposite directions, deskews and merges them, forwards each ring to the next node with the local channels added, and delivers the dropped channels to the converter-port neighbor at a common fixed latency.
It is one flat block in IHP SG13G2 at 115.2 MHz (clk_line) with an APB3 register file on pclk and 15 SRAM macros of 512 x 32 bits.
Three revisions ship beside the base as changes of metal and via masks alone: eco1 changes the merge rule, eco2 adds sticky uncorrectable-codeword flags at register 0x030, and eco3, the stepping after eco2, carries both changes on eco2's layout.

![Routed block](doc/layout.png)

The picture shows the routed base of releases 1.2 and 1.3 (`make picture-final`): ring A on the west half, ring B mirrored on the east, codeword and local input buffers in the lower band, slot tables above them, the deskew pairs in the middle and the equalizer banks along the north edge.

## Releases

| release | commit | record |
|---|---|---|
| 1.3 | f2f2b2f | `runs/release_1_3.rst` |
| 1.2 | 6aecc9d | `runs/release_1_2.rst` |
| 1.1 | 1f4ef88 | `runs/release_1_1.rst` |
| 1.0 | 0522588 | `runs/release_1_0.rst` |

Each release is one `make signoff` from a clean checkout of its commit with an empty build folder, followed by `signoff run --release` on each configuration.
Release 1.3 gave **SIGNOFF PASS** for the base, eco1, eco2 and eco3 in both.

## Targets and results of release 1.3

Every figure comes from run release-1.3, `make signoff` at commit f2f2b2f (`runs/release_1_3.rst`).

| target | limit | base | eco1 | eco2 | eco3 |
|---|---|---|---|---|---|
| power on the workload, typical corner | <= 80 mW | 75.06 mW | 75.04 mW | 75.11 mW | 75.09 mW |
| clk_line setup, slow corner (func) | >= 0 ns | +0.583 ns | +0.485 ns | +0.582 ns | +0.118 ns |
| hold, fast corner, func / shift | >= +0.02 ns | +0.099 / +0.070 ns | +0.099 / +0.070 ns | +0.098 / +0.067 ns | +0.096 / +0.067 ns |
| PHY port-register spread, slow | <= 0.6 ns | 0.290 ns | 0.290 ns | 0.286 ns | 0.286 ns |
| clk_line insertion delay, slow | <= 3.0 ns | 2.264 ns | 2.264 ns | 2.275 ns | 2.275 ns |
| static IR drop, worst rail | <= 3% | 0.23% | 0.23% | 0.23% | 0.23% |
| frame interval / hop latency | <= 2,400 / <= 320 cycles | 2,400 / 310 | 2,400 / 310 | 2,400 / 310 | 2,400 / 310 |
| DRC, LVS, router violations | clean | clean | clean | clean | clean |
| placed cells | estimate about 31,000 | 57,546 | 57,546 | 57,546 | 57,546 |
| cells added, moved, resized, removed against its start | 0 | - | 0 | 0 | 0 |
| spares used / nets rerouted | - | - | 23 / 69 | 97 / 332 | 31 / 81 |
| mutants, all / control | >= 85% / >= 70% | 96.7% / 90.0% | 96.7% / 90.0% | 96.7% / 80.0% | 96.7% / 85.0% |
| coverage, lines / branches | >= 90% | 98.4% / 91.3% | 98.4% / 91.3% | 98.4% / 91.4% | 98.4% / 91.4% |

## Work toward release 1.4

The head of `main` changes the base: the clock gates take scan_en on their test enable, so a gated register holds in capture when its enable is low (checked by `make scan-capture`, `runs/scan_capture.rst`); routed stages read their extraction before the constraints, so the flow reads the ring-input registers' hold within 0.005 ns of sign-off (`make ring-input-hold`, `runs/ring_input_hold.rst`); every lattice point on a macro's halo holds a spare cluster at the nearest legal point, and the clusters hold clock-gate and tie-high spares (`runs/spare_lattice.rst`); the proofs of `tests/formal` pass and run in CI (`runs/formal.rst`); and `make signoff` judges two levels at a time and fails above 42 GiB of memory in use, a schedule tried once only with a stand-in for the sign-off command (`runs/base_1_4_signoff.rst`).
The revisions are remade on this base with their patches unchanged, and the eco stage places a patch by group, buffers its long nets with near spare buffers and keeps the estimated worst slack (`runs/eco_new_base.rst`, `runs/eco_timing_1_4.rst`).
At commit cdf60ec, sign-off's timing checks alone (runs so-base, so-eco1, so-eco2, so-eco3) read setup +0.182, +0.179, +0.169 and +0.124 ns and hold +0.088 ns or more for the base, eco1, eco2 and eco3; eco3's merge path passes 7 spare gates and one spare buffer.
The whole sign-off of the base passed at b376473 (run dev-base-1, SIGNOFF PASS, 73.52 mW), before the SRAM-clock and scan-input fixes that it led to (`runs/base_1_4_signoff.rst`), and eco2's on the current layouts (run dev-eco2, SIGNOFF PASS, 73.57 mW).
Release 1.4, one `make signoff` from a clean checkout and `signoff run --release` on each level, is not made yet.

## Open

* The margins on the new base are thin: +0.042 ns for eco3 at the finish stage (+0.124 ns at sign-off), and the base's worst path, from the line reset synchronizer to a clock gate's enable, detours over 1,363 um between cells 277 um apart (`runs/eco_new_base.rst`, `runs/eco_timing_1_4.rst`).
* eco3's whole sign-off on the new base was stopped unfinished after 26 passed checks, and the base and eco1 had only sign-off's timing checks on the current layouts (`runs/eco_new_base.rst`).
* The eco stage's outcome moves with every change of the base's placement; a change of the base must be followed by all three revisions again (`runs/eco_new_base.rst`).
* The new base holds about 60,100 placed cells against the estimate of about 31,000; the spare clusters of release 1.4 add 1,132 spare and tie cells, and the hold repair on scan-shift paths grew with them (`runs/cell_budget.rst`, `runs/spare_lattice.rst`).
* 85 of the 141 clock gates gate registers that also hold through their own logic, so a closed gate cannot be seen in capture and an enable stuck at one costs power only (`runs/scan_capture.rst`).
* 115 registers (1.45%) lie more than one lattice pitch from a spare cluster, most east of x = 2,550 um in the south band (`runs/spare_lattice.rst`).
* No patch can take a spare clock gate yet, and a gated new register would take the gating of its module's first register (SP-4); the revisions' hold stage has no repair with spare delay cells (SP-9).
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
