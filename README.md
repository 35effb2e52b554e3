# Vallenar-LSU

Vallenar-LSU is the bounds-checking load/store unit of a memory-safe application processor core: two load pipes and one store pipe, a 32 KB 8-way data cache and a 16 KB 4-way metadata cache in 30 `fakeram7_64x256` macros, a store and metadata-update queue with forwarding, miss buffers on a credited L2 link, and a register ring on its own clock. It is one flat ASAP7 level, `vallenar_lsu`, targeted at 1.2 GHz. The specification is in doc/specification.rst, the port-level behaviour in doc/interface.rst, the review of the plan in doc/design_review.rst and the integration notes in doc/integration.rst.

![finished layout of run 18, which release 1.1 keeps](doc/layout_routed.png)

## Status

Release 1.1 is commit 3583df2, the layout of run 19: release 1.0's routed layout with a functional ECO that fixes release 1.0's refetch erratum. A passed store that had given its bytes to a younger load was dropped when the refetch of its lost line failed, so a still younger load could read the memory's older value. Release 1.1 keeps such a store, counts the failure and asks for the line again (doc/specification.rst, section 6.1; doc/design_review.rst, section 5). The RTL and testbench change is a patch in eco/ that make applies to a copy, and the ECO is a scripted stage on release 1.0's finished database that adds 102 gates and reroutes 277 nets, with no register, pin, clock tree cell or released cell placement changed (the added cells: doc/eco_cells_run19.png). A clean checkout of 3583df2 with an empty build folder ran `make signoff SIGNOFF_ARGS=--release`, which rebuilt release 1.0 byte for byte, applied the ECO and ran the sign-off command on both configurations. Neither run gave a SIGNOFF PASS line: after 2.9 hours the machine's disk filled, and the mutants and drc checks of both runs stopped on it, so the release 1.1 run ended SIGNOFF FAIL with 29 checks passed and the release 1.0 run gave no verdict. Those two checks were then run again on the same builds with `--only mutants,drc` (SIGNOFF PARTIAL) and passed on both, and every own check of both builds passed. Every check of the sign-off command has therefore passed on the release 1.1 build, but not in one run, so release 1.1 is not signed off until a whole run passes; the next `make signoff` on a disk with room is the open item (runs/19_eco_layout.rst). Release 1.0 is commit 25fb63f (run 18), signed off by its own release run with SIGNOFF PASS, and stays buildable from the same checkout. The releases, their checksums and what stays open are given in doc/release_notes.rst, and what an integrator takes again in doc/integration.rst, section 9. Every figure below names its run and commit; "release run" is that of 3583df2 unless a commit is named.

| Target | Specification | Release 1.1 (run 19) | Release 1.0 (run 18) | Run and commit |
|---|---|---|---|---|
| Hit accesses a cycle | 3.00 | 3.00 | 3.00 | testbench `+test=workload`, release runs |
| Load hit latency | at most 7 cycles | 6 cycles | 6 cycles | testbench `+test=workload`, release runs |
| Testbench runs | all pass | 12 of 12, the five refetch cases in `faults`, each failing on release 1.0's RTL | 12 of 12 | release run; `make eco-bench-release` |
| Coverage | 90% of lines and branches | 99.27%, 98.82% | 99.27%, 98.82% | release runs of 3583df2 and 25fb63f |
| Mutants | 85% of all, 70% of control | 96.7%, 100%; `u_mb.fill_expected` survives (rerun) | 96.7%, 100% with the tests added since (rerun at 3583df2); 93.3%, 95% at 25fb63f | release runs of 3583df2 and 25fb63f |
| Setup slack, sign-off | 0 | func +13.1 ps SS, +151.0 ps TT, +205.2 ps FF; shift +498.9 ps SS | func +18.0 ps SS, +151.6 ps TT, +205.3 ps FF | release runs of 3583df2 and 25fb63f |
| Hold slack, sign-off | 0 | +22.1, +13.2, +8.0 ps at SS, TT, FF | +22.1, +13.2, +8.0 ps at SS, TT, FF | release runs of 3583df2 and 25fb63f |
| Slew, capacitance | within limits | pass, worst slew 0.297 ns at SS | pass, worst slew 0.297 ns at SS | release runs of 3583df2 and 25fb63f |
| Static drop | at most 3% a rail | 1.92% VDD, 1.69% VSS | 1.92% VDD, 1.69% VSS | release runs of 3583df2 and 25fb63f |
| Power at TT on the workload | estimate | 150.2 mW (estimate) | 150.2 mW | release runs of 3583df2 and 25fb63f |
| Kit DRC on the GDS | no judged marker | pass, 0 judged markers in 226 windows (rerun) | pass, 0 in 226 windows | release runs of 3583df2 and 25fb63f |
| Frozen layout (ECO) | pins, order, outline, clock tree, placement kept | pass; 102 cells added, 0 removed, 4 resized, 0 moved, 277 nets rerouted | - | release run |
| Farthest bank at sign-off | 7 cycles, positive slack | `u_mbank7`, 6 cycles, 89.4 ps request, 56.2 ps return | the same | `make bank-paths`, release runs |
| Equivalence of the hand-off netlist | proved | ECO netlist equal to the synthesized patched copy | released netlist equal to the RTL | `equivalence-eco`, `equivalence-release` |
| LEF abstract | pins in the interface order | the same file as release 1.0 | pass | `check-lef`, `check-lef-release` |
| Liberty models against the layout | within 5 ps | pass, within 1.1 ps at SS and 0.5 ps at FF | within 1.1 ps SS, 0.5 ps FF | `check-liberty`, release runs |
| Scan chains | every chain shifts | 16 chains, 25,190 flip-flops | the same | `scan-shift`, release runs |
| Synthesized cells | about 85,000 planned | 136,604 (patched copy) | 136,931 | sign-off size check; run 18 |
| Outline | at most 106,833 um2, aspect 1.99 to 2.01 | 462.24 x 231.12 um, unchanged | 462.24 x 231.12 um | release runs of 3583df2 and 25fb63f |
| SLVT share | at most 28% | 16.1% | 16.1% | runs 19 and 18 |
| Cells, finished | - | 169,405 | 169,303 | runs 19 and 18 |
| Protocol models | pass | all pass, with fill errors and the release 1.1 rule | all pass | `make model` at 651bfa1 |

Closed: the specification and interface, the protocol models, the full RTL with its testbench, coverage and mutants, the floorplan designed from the data flow, the clock trees, the power grid, the route to GDS without router violations, setup and hold at sign-off in both modes at every corner, slew, the static drop, the design rule check, the record of the sign-off figures, the bank paths, the hand-off views with their own checks, `make signoff`, release 1.0, the refetch erratum with its tests, model and review, the ECO of release 1.1 with its own sign-off configuration, every check of which has passed on the release 1.1 build, and CI through detailed routing, the ECO stage and both equivalence proofs.

Open and listed in signoff/pending or the release notes: one whole `make signoff` of both configurations that ends in SIGNOFF PASS, since the release run's mutants and drc checks stopped on a full disk and passed only when run again; the cell count against the plan; the throughput runs at store-queue depths below 17; the mutant `u_mb.fill_expected`, which no port stimulus tells apart (the miss-buffer unit testbench catches it); and the `FAULT_BUS` count of failed refetches, which can wrap at store-queue depths of 18 and more, above the released 17. Release 1.0 keeps its refetch erratum, which release 1.1 fixes.

The runs are recorded in runs/: run 14 set the flow's timer to sign-off's way of timing, run 15 rebuilt the power grid, runs 16 and 17 were the closure layouts, run 18 is the layout of release 1.0 and run 19 the ECO of release 1.1. The sign-off command needs more memory than this machine has at this size with its default parallelism, so `make signoff` runs it on two cores for each configuration, and a swap file was added to the machine for the runs.

## Building and testing

The test command is `make ci` (23.7 minutes on this machine at commit aa9ee8f, with a sign-off run beside it). It runs the sign-off command's lock, design, testbench, coverage and mutant checks, the testbench at a store-queue depth of 8 in the simulator (`make ci-depth`; `make bench-depths` runs every depth from 8 to 40), the four-state reset check, and the flow at full size through detailed routing, with the floorplan and scan check on the floorplan, placed and clock-tree layouts, the early sign-off on the placed DEF, the route check (unconstrained endpoints, constraints that match nothing, macros, supply connections, unrouted nets, router violations and slack against signoff/pending), and the equivalence proof of the routed netlist against the RTL. The floorplan and route checks are each also run on a spoiled copy, on which they must fail. For release 1.1 it then runs the patched copy's design and testbench checks (`make eco-function`), the refetch cases on release 1.0's RTL, where each must fail (`make eco-bench-release`), and the ECO stage on the finished layout with its equivalence proof (`make ci-eco`).

`make signoff` rebuilds every stage to the GDS and views, applies the ECO in a build beside it (`build/vallenar_lsu_eco`, `make eco`), and runs the whole sign-off command on both configurations side by side, `signoff/vallenar_lsu.toml` for release 1.0 and `signoff/vallenar_lsu_eco.toml` for release 1.1, two checks at a time each (about 17 GB for each command's own process at this size; a swap file was added for it on this 47 GB machine), with the project's own checks of each build: the scan shift simulation, the four-state reset check, the targets that the command does not measure, the bank-path report, the checks of the LEF abstract and the Liberty models, the equivalence of the released netlist to the RTL, and in the ECO build the comparison of its LEF with release 1.0's and the equivalence of the ECO netlist to the synthesized patched copy. The hand-off views (GDS, scan-inserted netlist, LEF abstract, Liberty models at SS, TT and FF, SPEF at each corner and the SDC of each mode) are built by `make gds` and `make signoff`, which builds the models from a run of the sign-off command's parasitics check ahead of its whole run, whose parasitics they use; the small ones are committed in views/ (release 1.0) and views/1.1/ (release 1.1), and the sign-off command compares the committed LEF and Liberty files with a fresh build. `make check-lef`, `check-liberty`, `equivalence-release`, `scan-shift` and `bank-paths` check them, and in the ECO build `check-lef-release` and `equivalence-eco`, each with a `-spoiled` target that must fail, and `make checksums` prints their sums for the release notes (doc/release_notes.rst). `make eco-bench` runs the patched copy's testbench in the simulator and `make eco-picture` in the ECO build draws the added cells. `make model` runs the protocol models, which need the model checker Rumur (Debian package `rumur`), and `tests/units/run_units.sh` the unit testbenches, both outside CI. The project needs the sign-off command `signoff`; the synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in tools/README.rst.
