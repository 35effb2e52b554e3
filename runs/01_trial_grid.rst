=======================================
Run 01: power grid and pin access trial
=======================================

The units were not yet written, so the floorplan, power grid and router
were first run on a trial netlist made outside the repository. It had the
block's full port list, the 30 SRAMs under the instance names of the real
hierarchy and a few registers around each, about 5,400 cells. Timing of this
netlist means nothing. The run was made to see whether the grid and the pins
route clean.

Cause
=====

The first detailed route ended with 49,341 violations. Its report read::

   46364 violation type: Cut Spacing | V8
     578 violation type: Width Table | M5
     577 violation type: Width Table | M7
     411 violation type: Min Area | M7

The M8 straps had been joined to M9 by via arrays of their own, drawn over
the V8 cuts that the M2-to-M9 stacks already put there. The pins were
0.048 um wide, a width that the M5 and M7 width tables do not allow.

Fix
===

The M8 straps now rest on the M8 landings of the stacks under their own
net's M9 straps, whose V8 cuts join them, and no M8-M9 via is drawn. Pins
take the least width of their layer. The route after this change left 277
violations, most on M8 (74 min step, 36 spacing) where a strap edge met a
landing, and on M4 to M7 beside the north pins and where two SRAMs stood
stacked without a gap.

Three further changes followed from those markers: every M8 strap edge now
lies on a rail of the other net, where no landing of its own net stands;
the north pins stand only between the M9 strap columns and are 0.1 um long;
stacked SRAMs keep 0.96 um apart.

=====================  ==========  ==========
Figure                 First       Second
=====================  ==========  ==========
router violations      49,341      277
V8 cut spacing         46,364      0
M8 min step            352         74
=====================  ==========  ==========

Not checked
===========

The route after the last three changes did not finish. It stood in the
router's first pass for over eight minutes and was stopped. The trial
outline was so small that the 127 west pins had a pitch of 0.043 um, which
the real outline does not have. Whether those changes clear the remaining
markers is therefore open until the first route of the real netlist.
