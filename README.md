# Vallenar-LSU

Vallenar-LSU is the bounds-checking load/store unit of a memory-safe application processor core: two load pipes and one store pipe, a 32 KB 8-way data cache and a 16 KB 4-way metadata cache in 30 `fakeram7_64x256` macros, a store and metadata-update queue with forwarding, miss buffers on a credited L2 link, and a register ring on its own clock. It is one flat ASAP7 level, `vallenar_lsu`, targeted at 1.2 GHz. The specification is in doc/specification.rst, the port-level behaviour in doc/interface.rst, the review of the plan in doc/design_review.rst and the integration notes in doc/integration.rst.

![routed layout, run 09](doc/layout_routed.png)

## Status

The block is **not signed off**. The RTL is complete at full size with `SQ_DEPTH` 17, and the testbench passes whole with its mutants. The full block goes through clock tree, routing, fill, extraction, GDS and views (runs 09 and 10), but misses its clock after the tree. The whole sign-off run has not been made. Every figure below names its run and the commit it came from.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Hit accesses a cycle | 3.00 | 3.00 | testbench `+test=workload`, 5cf1a26 |
| Load hit latency | at most 7 cycles | 6 cycles | testbench `+test=workload`, 5cf1a26 |
| Testbench runs | all pass | 12 of 12 at `SQ_DEPTH` 17 | `signoff run --only lock,design,bench`, 5cf1a26 and 0d33f3e |
| Mutants | pass | pass, 7 survivors listed in run 10 | `--only ...,mutants`, 5cf1a26 (run 10) and CI build of 0d33f3e |
| Synthesized cells | about 85,000 planned | 136,995 (flat, 0d33f3e), 141,884 (units apart, 4633615); planned size corrected in the specification, section 3.4 | synthesis at `SQ_DEPTH` 17 |
| Outline | 2:1, 62% start | 462.24 x 231.12 um | floorplan, CI build of 0d33f3e |
| Placed setup slack at SS | at least -42 ps | -81.0 ps (CI build), -36.3 ps (run 10); -34.9 ps at `SQ_DEPTH` 10 (run 08) | placement, CI build of 0d33f3e; run 10 at 8b7456d |
| Final setup slack at SS | 0 | -281.9 ps after extraction in the flow | run 10, 8b7456d |
| Routed setup slack at SS | 0 | -343.8 ps (route stage, before extraction) | CI build of 0d33f3e |
| Hold at SS and FF | 0 | -10.4 ps in the flow (run 10), -8.8 ps at the route stage (CI build) | run 10; 0d33f3e |
| Equivalence, routed netlist to RTL | proved | equivalent | CI build of 0d33f3e |
| Router DRC | 0 | 0 | run 10; CI build of 0d33f3e |
| SLVT share | at most 28% | 18.2% | run 09 |
| Static IR drop | at most 3% a rail | 9.8% VDD, 5.6% VSS in the flow's own analysis, not the sign-off check | run 09 |
| Constraints (early sign-off) | pass | placement, sdc, constrained, exceptions pass | `signoff run --early` on the placed DEF, 0d33f3e |
| Protocol models | pass | all pass | `make model` |

Closed: the specification and interface, the protocol models, the full RTL with its testbench and mutants, the floorplan designed from the data flow, and a route of the whole block to GDS without router violations.

Open (each row is in signoff/pending): setup slack after placement (met in run 10, missed in the CI build), the clock tree and the route, static IR drop, the cell count against the plan, a load forwarded from a store whose line fill fails, and testbench faults seen at other store-queue depths. The whole sign-off run, coverage, the scan shift simulation on a final netlist and the slew of every clock pin have not run, and RTL freeze has not been declared. The synthesized count lies above the size that the sign-off command fits on this machine in one run.

## Building and testing

The test command is `make ci` (about 28 minutes on this machine at commit 0d33f3e). It runs the sign-off command's lock, design, testbench and mutant checks, the four-state reset check, and the flow at full size through detailed routing, with the floorplan and scan check on the floorplan, placed and clock-tree layouts, the early sign-off on the placed DEF, the route check (unconstrained endpoints, constraints that match nothing, macros, supply connections, unrouted nets, router violations and slack against signoff/pending), and the equivalence proof of the routed netlist against the RTL. The floorplan and route checks are each also run on a spoiled copy, on which they must fail. `make signoff` rebuilds every stage to the GDS and views and runs the sign-off command and the project's own checks. `make model` runs the protocol models and `tests/units/run_units.sh` the unit testbenches, both outside CI. The project needs the sign-off command `signoff`; the synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in tools/README.rst.
