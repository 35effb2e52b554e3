# Vallenar-LSU

Vallenar-LSU is the bounds-checking load/store unit of a memory-safe application processor core: two load pipes and one store pipe, a 32 KB 8-way data cache and a 16 KB 4-way metadata cache in 30 `fakeram7_64x256` macros, a store and metadata-update queue with forwarding, miss buffers on a credited L2 link, and a register ring on its own clock. It is one flat ASAP7 level, `vallenar_lsu`, targeted at 1.2 GHz. The specification is in doc/specification.rst, the port-level behaviour in doc/interface.rst.

![placed layout](doc/layout_placed.png)

## Status

The block is **not signed off**. The RTL is complete at full size and placed on the designed floorplan; clock tree, routing and the whole sign-off run on this netlist are still open. Figures below come from commit 9598295 (RTL) and the runs named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit accesses a cycle | 3.00 (at least 2.99) | 3.00 | testbench `+test=workload` |
| Load hit latency | at most 7 cycles | 6 cycles | testbench `+test=workload` |
| Testbench items | all pass | 12 of 18 (runs resets, faults, ring_traffic, commit fail) | `signoff run --only design,bench` |
| Synthesized cells | about 85,000 | 180,422 (SQ_DEPTH 32), 145,129 (10) | synthesis, run 07 |
| Outline | 2:1, 62% start | 483.84 x 241.92 um, 61.5% | floorplan, run 07 |
| Placed setup slack at SS | within 5% of the period (-42 ps) | -515 ps | placement, run 07 |
| SLVT share | at most 28% | 11.6% | placement, run 07 |
| Constraints (early sign-off) | pass | lock, placement, sdc, constrained, exceptions pass | `signoff run --early` on the placed DEF |
| Protocol models | pass | all pass | `make model` |

Open: the five failing testbench runs and placed timing (signoff/pending), the cell count against the plan, clock tree, routing, GDS and the whole sign-off run, coverage and mutants.

## Building and testing

The test command is `make ci`: the function checks of the sign-off command, the four-state reset check, synthesis and placement at full size, the floorplan check (and its failure on a spoiled copy), and the early sign-off on the placed DEF. `make model` runs the protocol models outside CI. The project needs the sign-off command `signoff`; the synthesis, layout, simulation and equivalence tools and their versions are described in tools/README.rst.
