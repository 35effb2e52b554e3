# Vallenar-LSU

Vallenar-LSU is the bounds-checking load/store unit of a memory-safe application processor core: two load pipes and one store pipe, a 32 KB 8-way data cache and a 16 KB 4-way metadata cache in 30 `fakeram7_64x256` macros, a store and metadata-update queue with forwarding, miss buffers on a credited L2 link, and a register ring on its own clock. It is one flat ASAP7 level, `vallenar_lsu`, targeted at 1.2 GHz. The specification is in doc/specification.rst, the port-level behaviour in doc/interface.rst, the review of the plan in doc/design_review.rst and the integration notes in doc/integration.rst.

![finished layout of run 23, release 1.2](doc/layout_run23.png)

## Status

Release 1.2 is signed off by its release run, run 24, from a clean clone of commit 73c9daa (section "Release 1.2, signed off by run 24" below; doc/release_notes.rst, section 4). Its register spread misses the release target, 48.8 ps against 35.3 ps, and stays open. The layout of release 1.1 and 1.0, run 18, is doc/layout_routed.png.

Release 1.1 is signed off. It is the layout of run 19: release 1.0's routed layout with a functional ECO that fixes release 1.0's refetch erratum. A passed store that had given its bytes to a younger load was dropped when the refetch of its lost line failed, so a still younger load could read the memory's older value. Release 1.1 keeps such a store, counts the failure and asks for the line again (doc/specification.rst, section 6.1; doc/design_review.rst, section 5). The ECO is a scripted stage on release 1.0's finished database that adds 102 gates and reroutes 277 nets, with no register, pin, clock tree cell or released cell placement changed (the added cells: doc/eco_cells_run19.png). Releases 1.0 and 1.1 are rebuilt inside a tree of commit 466ee21's build files that is derived from the root and checked file for file against their sums (releases/releases.mk).

Run 20 signed both releases off in one run: a clean checkout of commit 466ee21 with an empty build folder and no swap ran `make signoff SIGNOFF_ARGS=--release` once, in 4 hours 56 minutes. It rebuilt release 1.0, applied the ECO, and gave SIGNOFF PASS on both configurations, `signoff/vallenar_lsu.toml` for release 1.0 and `signoff/vallenar_lsu_eco.toml` for release 1.1, and every own check of both builds passed. Every view it built equals the checksums in the release notes, for release 1.0 byte for byte as handed over in run 18 (the GDS as rebuilt since the merge writes no dates) and for release 1.1 as built in run 19 (runs/20_release_run.rst). Release 1.0 is commit 25fb63f (run 18). The releases, their checksums and what stays open are given in doc/release_notes.rst, and what an integrator takes again in doc/integration.rst, section 9. Every figure below names its run and commit; "run 20" is the release run of 466ee21.

| Target | Specification | Release 1.1 (run 19 layout) | Release 1.0 (run 18 layout) | Run and commit |
|---|---|---|---|---|
| Hit accesses a cycle | 3.00 | 3.00 | 3.00 | testbench `+test=workload`, run 20 |
| Load hit latency | at most 7 cycles | 6 cycles | 6 cycles | testbench `+test=workload`, run 20 |
| Testbench runs | all pass | 12 of 12, the five refetch cases in `faults`, each failing on release 1.0's RTL | 12 of 12 | run 20; `make eco-bench-release` in the CI run of ca68704 |
| Coverage | 90% of lines and branches | 99.27%, 98.82% | 99.27%, 98.82% | run 20 |
| Mutants | 85% of all, 70% of control | 96.7%, 100%; `u_mb.fill_expected` survives | 96.7%, 100%; the same survivor | run 20 |
| Setup slack, sign-off | 0 | func +13.1 ps SS, +151.0 ps TT, +205.2 ps FF; shift +498.9 ps SS | func +18.0 ps SS, +151.6 ps TT, +205.3 ps FF; shift +498.9 ps SS | run 20 |
| Hold slack, sign-off | 0 | +22.1, +13.2, +8.0 ps at SS, TT, FF | +22.1, +13.2, +8.0 ps at SS, TT, FF | run 20 |
| Slew, capacitance | within limits | pass, worst slew 0.297 ns at SS | pass, worst slew 0.297 ns at SS | run 20 |
| Static drop | at most 3% a rail | 1.92% VDD, 1.69% VSS | 1.92% VDD, 1.69% VSS | run 20 |
| Power at TT on the workload | estimate | 150.2 mW | 150.2 mW | run 20 |
| Kit DRC on the GDS | no judged marker | pass, 0 judged markers in 226 windows | pass, 0 judged markers in 226 windows | run 20 |
| Frozen layout (ECO) | pins, order, outline, clock tree, placement kept | pass; 102 cells added, 0 removed, 4 resized, 0 moved, 277 nets rerouted | - | run 20 |
| Farthest bank at sign-off | 7 cycles, positive slack | `u_mbank7`, 6 cycles, 89.4 ps request, 56.2 ps return | the same | `make bank-paths`, run 20 |
| Equivalence of the hand-off netlist | proved | ECO netlist equal to the synthesized root design | released netlist equal to release 1.0's RTL | `equivalence-eco`, `equivalence-release`, run 20 |
| LEF abstract | pins in the interface order | the same file as release 1.0 | pass | `check-lef`, `check-lef-release`, run 20 |
| Liberty models against the layout | within 5 ps | pass, within 1.1 ps at SS and 0.5 ps at FF | the same | `check-liberty`, run 20 |
| Scan chains | every chain shifts | 16 chains, 25,190 flip-flops | the same | `scan-shift`, run 20 |
| Synthesized cells | about 85,000 planned | 136,604 | 136,901 | sign-off size check, run 20 |
| Outline | at most 106,833 um2, aspect 1.99 to 2.01 | 462.24 x 231.12 um, unchanged | 462.24 x 231.12 um | run 20 |
| SLVT share | at most 28% | 16.1% | 16.1% | runs 19 and 18 |
| Cells, finished | - | 169,405 | 169,303 | run 20 |
| Protocol models | pass | all pass, with fill errors and the release 1.1 rule; liveness at two ways and two slots passes | all pass | `make model` at 651bfa1; `make model-liveness` at 466ee21 |

Closed: the specification and interface, the protocol models, including their liveness pass at two ways and two waiting slots, the full RTL with its testbench, coverage and mutants, the floorplan designed from the data flow, the clock trees, the power grid, the route to GDS without router violations, setup and hold at sign-off in both modes at every corner, slew, the static drop, the design rule check, the record of the sign-off figures, the bank paths, the hand-off views with their own checks, release 1.0, the refetch erratum with its tests, model and review, release 1.1 with its own sign-off configuration, one whole `make signoff` of both releases that fits this machine without swap, and CI through detailed routing, the ECO stage and both equivalence proofs.

Open and listed in signoff/pending or the release notes: the cell count against the plan; the throughput runs at store-queue depths below 17; the mutant `u_mb.fill_expected`, which no port stimulus tells apart (the miss-buffer unit testbench catches it);. The `FAULT_BUS` count of failed refetches, which wrapped from a store-queue depth of 18 in releases 1.0 and 1.1, is fixed in the root design for release 1.2. Release 1.0 keeps its refetch erratum, which release 1.1 fixes. Releases 1.0 and 1.1 both keep six errata at the ports, which the release notes list in section 3 with the rule that each breaks and which the root design mends.

### Release 1.2, signed off by run 24

The root design is release 1.2's. Each SRAM's clock is gated on its own chip enable, the store queue passes every `FAULT_BUS` count of a cycle at once, so no depth from 8 to 40 loses one (`make bench-depths` at e03b1f7), and six faults seen at the ports in releases 1.0 and 1.1 are mended (doc/design_review.rst, section 7; doc/release_notes.rst, section 3): a miss drops the metadata lines of other `asid` values in its set, no request leaves for a line whose back-invalidate is accepted and not yet answered, the L2 request registers and the tag port take waiting entries in turn, a way dropped for the other cache stays fill-pending until its copy is taken, a pipe that keeps losing a bank goes ahead of the others after `PIPE_AGE` cycles, and a commit or flush waits for a load that has just left the pipes. Each fault has a run of the top-level testbench in tb/vallenar_lsu_tb_ports.svh that fails on the RTL of 7c09883 and passes on the root design. The link's protocol model states the back-invalidate request rule of the second mend, and the two counterexamples of its copies without the block's side of that rule are the port runs `binv_load_edge` and `binv_victim_wait` (runs/25_link_model_back_invalidate.rst). The layout keeps the frozen outline of 462.24 x 231.12 um from the flow's settings, has 49 groups of spare cells within 40 um of every point of the rows, a tree of SLVT cells with a copy of each clock gate at every cluster of its registers, hold repaired at the fast corner with no margin after the clock tree and with a 10 ps margin on the routed wires, and no SRAM supply stacks within 2.5 um of the read data pins.

Run 24 signed release 1.2 off: a clean clone of commit 73c9daa with an empty build folder and an empty HOME ran `make signoff SIGNOFF_ARGS=--release` once, in 231.1 minutes, rebuilt release 1.1's layout for the frozen check and run 23's GDS and netlist byte for byte, and gave `SIGNOFF PASS vallenar_lsu: 31 passed; not applicable: antenna, levels, faults`, with every own check passing (runs/24_release_1.2_release_run.rst; checksums in doc/release_notes.rst, section 4). Its peak memory was 39.6 GB on the machine with a CI run beside it, 23.0 GB in the command's own process. The commits after 73c9daa change the protocol model, the testbench, documents and the pending list, not the RTL, constraints or flow.

Run 23 is the layout of commit f324a9d, and one whole `make signoff SIGNOFF_ARGS=--record` on it, in main's build with the stages already built, took 187.3 minutes and gave `SIGNOFF PASS vallenar_lsu: 30 passed; not applicable: antenna, levels, faults, record`, and every own check passed: the views, the scan shift of 16 chains and 25,246 flip-flops, the four-state reset check, the targets, the bank paths, the LEF abstract and its comparison with release 1.0's, the Liberty models and the equivalence of the handed-over netlist to the RTL (runs/23_release_1.2_port_fixes.rst). The table gives its figures against the targets of the release; run 24 gave the same sign-off figures, except the mutant and coverage figures, since a release run leaves out the port runs.

| Figure | Target | Release 1.1 | Release 1.2, run 23 | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable | whole `make signoff SIGNOFF_ARGS=--record`, run 23 |
| Release run | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed; antenna, levels and faults not applicable; every own check passes | `make signoff SIGNOFF_ARGS=--release`, clean clone of 73c9daa, run 24 |
| Port runs | each fails before its fix and passes after | - | 8 of 8 fault runs fail on the RTL of 7c09883, 9 of 9 pass on the root design | `make bench-ports`, commits 079f4c9 and a7d3159 |
| Protocol models | pass, and each rule-off copy fails | all pass | all pass with the back-invalidate request rule; 16 of 16 copies fail | `make model` at b0d69e2 |
| Setup slack, sign-off | at least +13.1 ps | +13.1 ps | func +22.6 ps SS, +137.0 ps TT, +184.6 ps FF; shift +507.8 ps SS | sign-off slack check, run 23 |
| Hold slack, sign-off | at least 0 | +22.1, +13.2, +8.0 ps | +11.8, +9.0, +2.9 ps at SS, TT, FF | sign-off slack check, run 23 |
| Slew, capacitance | within limits | pass | pass, 13 of 13 | sign-off electrical check, run 23 |
| Power at TT on the workload | at most 125.0 mW | 150.2 mW | 76.8 mW (SRAMs 40.4 mW, clock 16.3 mW) | sign-off power check, run 23 |
| Static drop | at most 3% a rail | 1.92%, 1.69% | 1.48% at the worst rail | sign-off drop check, run 23 |
| `clk` latest register, SS | at most 341.8 ps | 427.3 ps | 340.7 ps | `make clock-measure`, run 23 |
| `clk` register spread, SS | at most 35.3 ps | 53.0 ps | 48.8 ps, missed | `make clock-measure`, run 23 |
| Sign-off clocks check | pass | pass | pass, 16 of 16; clock slew 41.7 ps, port skew 27.2 ps | sign-off clocks check, run 23 |
| Hold cells, finished | at most 4,000 | 8,105 | 1,087 | flow report, run 23 |
| Router violations | none | 0 | 0 | `make check-route` and the sign-off routing check, run 23 |
| Kit DRC | no judged marker | 0 in 226 windows | 0 in 226 windows | sign-off drc check, run 23 |
| Pins, order, outline | as release 1.1 | - | pass, 3 of 3; the LEF abstract is release 1.0's file | sign-off frozen check, run 23 |
| Equivalence | proved | proved | final netlist equal to the synthesized one; routed and handed-over netlists equal to the RTL with the 2,100 clock gate copies folded | sign-off equiv check, `make equivalence`, `equivalence-release`, run 23 |
| Coverage | 90% of lines and branches | 99.27%, 98.82% | 99.26%, 98.63% | sign-off coverage check, run 23 |
| Mutants | 85% of all, 70% of control | 96.7%, 100% | 93.3%, 100% in the whole run and in the release run; 96.7%, 100% with the port runs | sign-off mutant check, runs 23 and 24, and the CI run of 338a7b2 |
| Spare cells | within about 40 um of every point | none | 49 groups, worst 39.0 um | place stage, run 23 |
| SLVT share | at most 28% | 16.1% | 15.1% | flow report, run 23 |
| Synthesized cells | about 85,000 planned | 136,604 | 138,240 | sign-off size check, run 23 |
| E3 count wrap | every depth from 8 to 40 | fails from 18 | passes at all 33 depths | `make bench-depths`, e03b1f7 |

Open for release 1.2, each in signoff/pending: the register spread, 48.8 ps against 35.3 ps; the configuration crossing's unit testbench at seeds 4 and 11; and the sign-off bench check, which takes twelve runs at most, so the nine port runs are a second bench that its coverage and mutant checks run and its bench and gatesim checks do not, and `make bench-ports` runs them in CI in their stead (a pending row whose reason starts with 'tool:').

Release 1.1's ECO (flow/vallenar_lsu/eco.tcl, with the patch eco/refetch_retry.patch of the release tree) is not part of release 1.2's build or CI. It runs at commit 466ee21, in the release tree that `make release-1.1-layout` derives.

The runs are recorded in runs/: run 14 set the flow's timer to sign-off's way of timing, run 15 rebuilt the power grid, runs 16 and 17 were the closure layouts, run 18 is the layout of release 1.0, run 19 the ECO of release 1.1, run 20 the release run of both, run 21 the analysis of release 1.0's layout for release 1.2, run 22 the clock tree rework and the first release 1.2 layouts, run 23 the layout of the port fixes and its whole sign-off run, run 24 the release run of release 1.2, and run 25 the link model's back-invalidate request rule with the testbench runs made from its counterexamples.

## Building and testing

The root design builds release 1.2. The test command is `make ci`. It first derives the release tree, checks it against its list and on a spoiled copy, and inside the tree checks release 1.0's derived sources on a spoiled copy and runs release 1.1's refetch cases on release 1.0's RTL, where each must fail (`make eco-bench-release`). It then runs the sign-off command's lock, design, testbench, coverage and mutant checks on the root design, the port runs of the testbench in the simulator (`make bench-ports`), the testbench at a store-queue depth of 8 in the simulator (`make ci-depth`; `make bench-depths` runs every depth from 8 to 40 and then the count-wrap run), the four-state reset check, and the root design's flow at full size through detailed routing, with the floorplan and scan check on the floorplan, placed and clock-tree layouts, the early sign-off on the placed DEF, the route check (unconstrained endpoints, constraints that match nothing, macros, supply connections, unrouted nets, router violations and slack against the figures that signoff/pending lists, where a listed count may not rise and a listed slack may not fall; a `route_drc` row opens with the violation count and a `route_setup_slack` or `route_hold_slack` row with the slack in ps, such as `-12.5 ps`), and the equivalence proof of the routed netlist against the RTL. The floorplan and route checks are each also run on a spoiled copy, on which they must fail, the floorplan check among others on a die 2.16 um taller and 4.32 um wider than the frozen outline and the route check on a router violation count and a hold slack each worse than its listed figure. A clean clone of commit f2a4910 with an empty HOME passed every step of `.ci/run` in 32.3 minutes on this machine, with eight layout threads (commit 338a7b2 in 32.7 minutes beside the release run of run 24). Its function checks gave coverage of 99.40% of lines and 98.86% of branches with the nine port runs, and 96.7% of all mutants and 100% of control mutants caught, `u_mb.fill_expected` the one survivor. Its flow gave layout 23's figures again (setup +3.6 ps and hold +10.1 ps at the route stage, 1,087 hold cells), its route check found no router violation, and the equivalence proof passed with the 2,100 clock gate copies folded into their gates.

`make signoff` signs off release 1.2 alone. Before its first stage it checks that the build folder's file system has 70 GB free and that 40 GB of memory is available, and stops with both figures when either is short (`SIGNOFF_NEED_DISK_GB`, `SIGNOFF_NEED_MEMORY_GB`). These are the needs of run 20, which signed off two configurations, and a run of release 1.2 alone has not yet measured its own. It then rebuilds release 1.1's layout in the release tree (`make release-1.1-layout`), since the frozen check starts from its finished DEF, and stops unless both of the tree's GDS files equal the release notes' sums. It builds the root to the GDS and views and runs the whole sign-off command on `signoff/vallenar_lsu.toml`, release 1.2's configuration, with `SIGNOFF_ARGS`. That configuration holds the root design to the locked limits, bounds the workload's power at TT to 125.0 mW, and keeps the pins, their order and the outline of release 1.1. The project's own checks follow: the scan shift simulation, the four-state reset check, the targets that the command does not measure, the bank-path report, the checks of the LEF abstract, its comparison with release 1.0's (`check-lef-release`), the check of the Liberty models and the equivalence of the released netlist to the RTL. The run samples itself into build/signoff_run. The hand-off views (GDS, scan-inserted netlist, LEF abstract, Liberty models at SS, TT and FF, SPEF at each corner and the SDC of each mode) are built by `make gds` and `make signoff`, which builds the models from a run of the sign-off command's parasitics check ahead of its whole run, whose parasitics they use. The small ones are committed in views/ (release 1.0, whose LEF releases 1.1 and 1.2 keep), views/1.1/ and, with release 1.2, views/1.2/. `make check-lef`, `check-lef-release`, `check-liberty`, `equivalence-release`, `scan-shift` and `bank-paths` check them, each with a `-spoiled` target that must fail, as must `make targets-spoiled`, which moves the clk root buffer off SLVT, and `make checksums` prints their sums for the release notes (doc/release_notes.rst).

### Releases 1.0 and 1.1

Releases 1.0 and 1.1 were built and signed off from commit 466ee21. The 153 files of that commit that their builds and sign-off read form the release tree: the Makefile and its includes, the constraints, the flow scripts and settings, the synthesis script and tool commands, the sources, testbench and model, the checks, the sign-off configurations, the committed views, the specification that the design description names and the recorded sign-off figures. Their sums are listed in releases/release_1.1_tree.sha256, written from the history by `make release-tree-sums`. The root keeps the change from these files to its own as a patch in two parts, releases/release_1.1_tree.patch and, for the files in tools/, tools/release_1.1_tree.patch, both written by `make release-patch`. A commit that changes a file of the release tree regenerates the patch with `make release-patch`, or the tree check fails, in CI too. Where two merged branches both regenerated it, either side is taken and the patch is regenerated on the merge.

`make release-tree` copies the listed files of the root into build/release_1.1/tree, takes both parts of the patch back, and holds the copy file for file to the list, so a changed, lost or added file fails. Releases 1.0 and 1.1 are then built inside the tree by its own Makefile, in build/release_1.1/build, with the paths, settings and tools of 466ee21. The targets are listed below.

| Target | What it does | Time on this machine |
|---|---|---|
| `release-tree` | derives the tree and checks it against the list | seconds |
| `release-tree-spoiled` | the check on a copy with a byte added to the clock tree script, the shift constraints lost and a constraint file added, which must fail | seconds |
| `release-1.1-layout` | release 1.0 to its GDS and the ECO to release 1.1's, both GDS against the release notes' sums | 11.8 minutes from an empty folder at four layout threads |
| `release-1.0-views`, `release-1.1-views`, `release-views` | every view of a release, against all the release notes' sums | 22 minutes each from a built layout, most of it the parasitics check; every sum equal at e6fe40b |
| `release-1.0-signoff`, `release-1.1-signoff` | the whole sign-off of a release on its own configuration in the tree, with its own checks and `SIGNOFF_ARGS` | about two and a half hours each in run 20 |
| `eco-bench-release`, `release-source-spoiled` | release 1.1's refetch cases on release 1.0's RTL, and release 1.0's source check on its spoiled copy | 5 seconds in CI at e6fe40b, where the simulator reused earlier results |

Inside the tree the sign-off command's lock check finds no locked files beside it and reads N/A. The files that it locks, the testbench files in tb/ and the limits, are the same in the root, whose sign-off compares them.

`make model` runs the protocol models and `make model-liveness` their liveness pass at two ways and two waiting slots, which need the model checker Rumur (Debian package `rumur`), and `tests/units/run_units.sh` the unit testbenches, all outside CI. The project needs the sign-off command `signoff`; the synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in tools/README.rst.
