# Vallenar-LSU

Vallenar-LSU is the bounds-checking load/store unit of a memory-safe application processor core: two load pipes and one store pipe, a 32 KB 8-way data cache and a 16 KB 4-way metadata cache in 30 `fakeram7_64x256` macros, a store and metadata-update queue with forwarding, miss buffers on a credited L2 link, and a register ring on its own clock. It is one flat ASAP7 level, `vallenar_lsu`, targeted at 1.2 GHz. The specification is in doc/specification.rst, the port-level behaviour in doc/interface.rst, the review of the plan in doc/design_review.rst and the integration notes in doc/integration.rst.

![routed layout, run 09](doc/layout_routed.png)

## Status

The block is **not signed off**. The RTL is complete at full size with `SQ_DEPTH` 17. The full block has been taken through clock tree, routing, fill, extraction, GDS and views once (run 09, at `SQ_DEPTH` 10). The whole sign-off run has not been made. Every figure below names its run and the commit it came from.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Hit accesses a cycle | 3.00 | 3.00 | testbench `+test=workload`, CI build of dddc0f7 |
| Load hit latency | at most 7 cycles | 6 cycles | testbench `+test=workload`, dddc0f7 |
| Testbench runs | all pass | 10 of 12 at `SQ_DEPTH` 17 (credits_zero and full_queues fail on load data); 12 of 12 at 20, 24 and 32 | `signoff run --only lock,design,bench`, dddc0f7; other depths run 08 |
| Mutants | pass | pass at `SQ_DEPTH` 32 (29 of 30 caught in the "all" draw); not in CI, since the bench fails at 17 | `--only ...,mutants` on a copy at 32, ad3d6f7 |
| Synthesized cells | about 85,000 planned | 136,684 (flat), 141,884 (units apart) at `SQ_DEPTH` 17; planned size corrected in the specification, section 3.4 | synthesis, 4633615 |
| Outline | 2:1, 62% start | 462.24 x 231.12 um at `SQ_DEPTH` 17 | floorplan, CI build of dddc0f7 |
| Placed setup slack at SS | at least -42 ps | -95.8 ps at `SQ_DEPTH` 17; -34.9 ps at 10 | placement, dddc0f7; run 08 |
| Final setup slack at SS | 0 | -208.2 ps after extraction in the flow | run 09, 4bffea6 |
| Hold | 0 at SS and FF | -16.6 ps in the flow, +7.4 ps in sign-off on an earlier build | run 09 |
| Router DRC | 0 | 1 (M5 short at a pin beside a supply stack) | run 09 |
| SLVT share | at most 28% | 18.2% | run 09 |
| Static IR drop | at most 3% a rail | 9.8% VDD, 5.6% VSS in the flow's own analysis (not the sign-off check) | run 09 |
| Constraints (early sign-off) | pass | placement, sdc, constrained, exceptions pass | `signoff run --early` on the placed DEF, dddc0f7 |
| Protocol models | pass | all pass | `make model` |

Closed: the specification and interface, the protocol models, the full RTL and testbench, the floorplan designed from the data flow, placement at the planned bound at `SQ_DEPTH` 10, a first route of the whole block to GDS.

Open (each row is in signoff/pending): the two testbench runs that fail at `SQ_DEPTH` 17, placed and final setup slack, the router violation, static IR drop, and the cell count against the plan. The whole sign-off run, coverage, the scan shift simulation and the equivalence proof on a routed netlist have not run, and RTL freeze has not been declared. The synthesized count lies above the size that the sign-off command fits on this machine in one run.

## Building and testing

The test command is `make ci`: the function checks of the sign-off command, the four-state reset check, synthesis and placement at full size, the floorplan check (and its failure on a spoiled copy), and the early sign-off on the placed DEF. `make signoff` rebuilds every stage to the GDS and views and runs the sign-off command and the project's own checks. `make model` runs the protocol models outside CI. The project needs the sign-off command `signoff`; the synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are described in tools/README.rst.
