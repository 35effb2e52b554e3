=============================================
Run 04: first route of the first unit netlist
=============================================

The placement and clock tree of run 03 were routed to the end and finished
with fill, views, extraction and a merged GDS. The netlist still lacks the
store queue and the miss buffers (33,284 synthesized cells).

Cause
=====

The first detailed route left 186 violations, none of them in the signal
wiring between cells::

   86 violation type: Min Step | M8
   79 violation type: Metal Spacing | M8
    8 violation type: Lef58EolKeepOut | M7
    4 violation type: Lef58EolKeepOut | M5

Over the SRAMs the via stacks follow the SRAM's M4 supply stripes, which are
not on the rail grid, so some stacks landed on M8 within 0.03 um of an M8
strap edge of the same net. The M5 and M7 markers sat beside north pins
whose left edge fell inside an M9 strap column: pdngen centres a strap on
its offset, while the pin windows had taken the offset for its left edge.

Fix
===

Stacks whose M8 landing lies within 0.15 um of a strap edge are removed
with their fill pads (600 stacks in this layout), and the pin windows keep
0.4 um clear of the whole strap. Filler now comes in all three flavours,
since the fill step stopped on the SLVT implant (DPL-0050).

=========================  =========  =========
Figure                     Before     After
=========================  =========  =========
router violations          186        0
setup WNS, routed (ps)     -70.9      -20.9
hold WNS, routed (ps)      -7.1       2.1
cells                      51,163     49,396
=========================  =========  =========

The routed figures come from global-route parasitics. After extraction
with the platform's rules the finished layout read 2.1 ps of setup slack and
4.0 ps of hold slack at its two corners (SS and FF, with the sign-off
derates and uncertainty); the final stage does no repair after extraction.
A first reading of 110.0 ps had been taken without the extracted
parasitics, since ``extract_parasitics`` lacked ``-for_timing``; the stage
now extracts for timing before it reports.

Checks run
==========

``signoff run --only routing,grid,macros`` on the finished DEF passed all
three: no router marker, opens, shorts or wires outside the die, every
supply net connected with block pins, and every SRAM on the grid with its
own views. The IR, power, timing and DRC checks were not run on this
layout, because the testbench does not yet pass on a netlist without the
store queue (sign-off's workload stopped with "pipes not ready within 4000
cycles of a reset").
