# Chiloe-FMX

Chiloe-FMX is the fiber-ring channel multiplexer of the stage-rack interface chip.
It decodes two redundant RS(240,232) rings that run in opposite directions, deskews and merges them, forwards each ring to the next node with the local channels added, and delivers the dropped channels to the converter-port neighbor at a common fixed latency.
It is one flat block in IHP SG13G2 at 115.2 MHz (clk_line) with an APB3 register file on pclk, 50,600 placed cells and 15 SRAM macros of 512 x 32 bits.
Two revisions ship beside the base: eco1 changes the merge rule, eco2 adds sticky uncorrectable-codeword flags at register 0x030.

![Routed block](doc/layout.png)

The picture shows the routed base layout of release 1.0 (`make picture-final`): ring A on the west half, ring B mirrored on the east, codeword and local input buffers in the lower band, slot tables above them, the deskew pairs in the middle and the equalizer banks along the north edge.
The specification's floorplan chapter has a picture of the placed cells coloured by unit (`doc/placement_units.png`).

## Release 1.0

Release 1.0 is commit 0522588.
One run of `make signoff` from a clean checkout of that commit with an empty build folder (run release-1.0, the flow at 4 threads and each sign-off run at 4 jobs) rebuilt the base and both revisions from RTL to GDS and gave **SIGNOFF PASS** for the base, eco1 and eco2, and the project's own checks and the seed regression passed.
`signoff run --release` then passed on each of the three configurations.
The run, its verdicts and excerpts are recorded in `runs/release_1_0.rst`.

The RTL is frozen, and a change needs a reason from a report, a review or a failing test; since the previous sign-off one fix went in, named with its failing test (P-4, a second overflow wait after idle frames).
The outline is the frozen 2,628.96 x 2,022.30 um core in a 2,649.12 x 2,037.42 um die (5.397 mm2), which the locked limits hold as a goal.
The project's own checks pass on all three layouts: clock targets in both modes, no TopMetal2 shape, the scan shift through every chain of the final netlist, the four-state run, equivalence of each final netlist with its RTL, hold on the base's ten worst endpoints, the revisions' supply shapes against the base's, and the seed regression.
Nothing stands in `signoff/pending`.
Each revision starts from the base's final database and no base cell moves: eco1 adds 23 cells and removes 2, eco2 adds 78 (two flag registers on existing clock leaves and scan chain 0, and one fanout buffer) and removes 26 (sign-off's counts, hold cells included).
Commits after release 1.0 add its records, this README, the integration notes, a proof in `tests/formal/` and `runs/signoff.csv` as the release run wrote it with `--record`; none changes the RTL, the bench, the constraints or the flow.

| target | limit | base | eco1 | eco2 | source |
|---|---|---|---|---|---|
| clk_line setup, slow / fast (func) | >= 0 ns | +0.911 / +2.393 ns | +0.911 / +2.393 ns | +0.912 / +2.393 ns | sign-off slack |
| hold, fast corner, func / shift | >= 0 ns | +0.034 / +0.034 ns | +0.034 / +0.034 ns | +0.034 / +0.034 ns | sign-off slack |
| shift setup at 40 ns, slow | >= 0 ns | +18.736 ns | +18.736 ns | +18.736 ns | sign-off slack |
| PHY port-register spread, slow / fast | <= 0.6 ns | 0.244 / 0.132 ns | 0.244 / 0.132 ns | 0.244 / 0.132 ns | `make clock-targets` |
| clk_line insertion delay, slow / fast | <= 3.0 ns | 2.015 / 0.970 ns | 2.015 / 0.970 ns | 2.015 / 0.970 ns | `make clock-targets` |
| static IR drop per rail, VDD / VSS | <= 3% | 0.108% / 0.138% | 0.108% / 0.138% | 0.108% / 0.138% | sign-off ir, chip feeds every 200 um on the TopMetal1 straps |
| one frame per 2,400 cycles per ring | <= 2,400 cycles | 2400 | 2400 | 2400 | bench, workload run |
| hop latency, fixed | <= 320 cycles | 310 | 310 | 310 | bench, every run |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | sign-off |
| die area (outline goal) | 5,397,300 to 5,397,400 um2 | 5,397,370 | 5,397,370 | 5,397,370 | sign-off goals |
| placed standard cells | estimate about 31,000 | 50,600 | 50,621 | 50,652 | sign-off placement |
| cells added / moved / resized / removed by the revision | added + moved <= 200 | - | 23 / 0 / 0 / 2 | 78 / 0 / 0 / 26 | sign-off frozen |
| mutants, all / control | >= 85% / >= 70% | 96.7% / 90.0% | 96.7% / 90.0% | 96.7% / 80.0% | sign-off mutants |
| coverage, lines / branches | >= 90% | 98.0% / 97.0% | 98.0% / 97.0% | 98.1% / 97.0% | sign-off coverage |
| bench runs over seeds 1 to 30 | every seed passes | 330 of 330 | 360 of 360 | 330 of 330 | `make seed-regression` |
| power on the workload | none set | 95.0 mW | 95.0 mW | 95.1 mW | sign-off power |

Every figure comes from run release-1.0, `make signoff` at commit 0522588 (`runs/release_1_0.rst`), the clock targets from `make clock-targets` and the seed counts from `make seed-regression` in the same run.
The SRAMs have slow, typical and fast Liberty views in the kit, so no figure rests on a typical-only or abstract SRAM view.

## Open

These are known and not closed; the design review and the records in `runs/` give each one in full.

* The block holds 50,600 placed cells against the requirement's estimate of about 31,000: the two decoders are over half of the synthesized cells and the register file holds 1,024 mailbox flops (`runs/cell_budget.rst`, the specification's cell count).
* Under eco1, a mailbox window that spans two groups can take its words from both rings, so with two senders in one frame the captured message mixes them and firmware keeps one sender per frame (E1-1). A ring cut to zeros in mid-frame wins the rest of that frame's groups under eco1 (E1-11), which no bench run drives.
* The removed reset of `u_local_in.b_read_q`, a survivor of eco2's mutant draw, changes no port: test=local now drives a line reset in mid-traffic of the local input and checks the first adds after it, and the mutant still passes, because its only effect is one read of entry 0 that nothing takes. A proof in `tests/formal/local_read` shows that it changes no output of local_in where its data are used (`runs/mutant_survivors.rst`).
* The counter wrap of eco2 (E2-12) is checked in the register file's unit bench, since the top-level bench may not reach inside the design to preload a counter. The read that meets a set (E2-3) assumes that a read crosses the APB interface in the same cycles as a write, which holds in the RTL and is not visible at the ports.
* The bench predicts the mailbox with the base merge rule, so under eco1 a window group that miscorrects on one ring could be expected from the wrong ring; no seed of the regression met that case. No seed miscorrected a header's idle bit, so that path of the bench is unexercised, and which frame half takes a local input word accepted in the 16 cycles before an early frame start is not checked.
* The register file's unit bench reports four "pready outside an access phase" failures in the four-state simulator, with and without eco2; its own script runs it in Verilator, where it passes.
* A poisoned codeword that meets one or two more symbol errors on the next link is decoded as valid in about 3% of cases, the code's own miscorrection rate (P-3).
* The flow extracts with the platform's rule file and sign-off with the kit's: on the same Liberty, sign-off reads the worst hold paths up to about 0.05 ns tighter than the flow's scaled extraction.
* `make signoff` needs most of 48 GB while its three sign-off runs are in DRC; in an attempt before the release run the kernel killed eco1's sign-off run for lack of memory while CI ran beside it (`runs/release_1_0.rst`).

## Using the repository

```
make ci          # what CI runs: model tests, sign-off of lock, design, bench, mutants and coverage, the revisions'
                 # patches and benches, the four-state run, the flow to placement with its checks, equivalence,
                 # scan shift, early sign-off and the floorplan and scan targets
make gds         # synthesis to the merged GDS of the base
make handoff     # GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of the routed base
make REVISION=eco1 eco-source    # the patched sources of a revision (eco1 or eco2), then
make REVISION=eco1 handoff       # its gate-level patch, eco stage on the base's database and hand-off views
make seed-regression   # every bench run of the base and both revisions over seeds 1 to 30
make pin-check   # every pin of the floorplan, and the pin order on each edge, against release 1.0's floorplan, which
                 # is built from commit 0522588 in build/release-1.0
make power-estimate            # workload power of the placed base at the typical corner, by class, from the
                               # activity of the workload run; ESTIMATE_STAGE=cts takes the clock tree in
make power-estimate-release    # the same on release 1.0's layout in build/release-1.0
make signoff     # every stage of the base and both revisions, the three sign-off runs side by side, the project's
                 # own checks and the seed regression; SIGNOFF_JOBS (5) sets the jobs of each sign-off run
```

`.ci/run` installs what it needs and calls `make ci`, which prints a closing line `N passed, N failed`.
The tools the project needs are the installed `signoff` command, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the IHP SG13G2 kit under `$PDK_ROOT`.
Build results go to `build/`, which may be a link to a cache folder; a revision builds in `build/eco1` or `build/eco2`.
`make signoff` takes about 1 3/4 hours on 15 cores and needs most of 48 GB while the three sign-off runs are in DRC (run release-1.0, `runs/release_1_0.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `chiloe_pkg.sv` holds KES_PER_RING and the frame constants |
| `tb/` | the self-checking top-level testbench and the unit testbenches under `tb/unit/` |
| `model/` | the frame-level reference model, a next-state function, with its tests in `tests/model/` |
| `eco/` | each revision's RTL, model and bench changes as patches on the base |
| `constraints/` | SDC by mode (func, shift), by clock and by interface |
| `flow/` | the layout scripts: setup, floorplan, power grid, scan, placement, clock, routing, hold, finish, and the revisions' eco stage |
| `tools/` | everything that names the team's tools: the make include, synthesis script, equivalence job and hooks |
| `signoff/` | the sign-off configurations of the base and the revisions, the locked limits, the supply feed points and the revisions' frozen-table exceptions (a pending list stands here only while a check misses) |
| `scripts/` | Python and Tcl scripts: stage stamps, the gate-level patch, the seed regression, checks of the floorplan, pins, clock targets, GDS, hold paths, supply shapes and scan shift, cell counts by class and unit, the workload's activity and power estimate |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something, with report excerpts in `runs/reports/` |
| `tests/` | model tests, the tests of the gate-level patch, the supply and pin comparisons, the report excerpts and the activity reader, proofs of the redundant mutants and the cases written by the project |
