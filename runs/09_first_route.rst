=====================================
Run 09: first route of the full block
=====================================

The netlist of run 08 at commit 4bffea6 (``SQ_DEPTH`` 10, 123,430
synthesized cells) went through every stage to the GDS for the first time:
clock tree, global and detailed route, fill, extraction, the merged GDS and
the views. The flow was that of commit 46a0584, at six threads, in about 35
minutes from synthesis to the finished database.

Changes that made it route
==========================

Two earlier builds overflowed in global route (15,636 and then 3,273 gcells
over), at the mouths of the bank channels where the SRAMs' read-data pins
fill every M4 track. Holding those mouths to half density during global
placement cleared it, and the route closed with 483 gcell edges over their
adjusted capacity, all with free tracks.

The first drop analysis with the bump feed model read 55% (run 05 had
12.6% on an older grid). The M8 straps of one net broke at every strap of
the other, so unfed M9 straps drew current through the M2 rails. Continuous
M8 bands, 5 um M9 straps and five-cut stacks brought the drop with the SRAMs
alone to 1.64% (VDD) and 3.15% (VSS) at 0.63 V.

The scan chains are now stitched leaf by leaf after the clock tree, and each
SRAM's clock pin hangs on a tap buffer beside its tree net.

Figures
=======

The flow's own reports give the figures below, setup at SS and hold at SS
and FF.

===========  ==========  ===========  ========  ==========  =======  =====
Stage        Setup WNS   Setup TNS    Hold WNS  Hold cells  Cells    Util.
===========  ==========  ===========  ========  ==========  =======  =====
place        -45.8       -4,134       -31.4     0           152,584  64.9%
clock tree   -145.3      -121,120     -7.8      13,561      166,874  66.2%
route        -307.4      -246,625     -11.7     22,947      176,032  67.0%
finish       -208.2      -185,322     -16.6     22,947      176,032  67.0%
===========  ==========  ===========  ========  ==========  =======  =====

Clock insertion after extraction was 330 to 446 ps (mean 419), and the skew
at port registers 22.3 ps. SRAM clock leads after repair ranged from -13.8
to 86.0 ps, against about 50 ps planned. The router left one violation, an
M5 short between the pin ``l2_fill_data[93]`` and a VSS stack beside a
macro. The antenna check found no violation. SLVT was 18.2% of cells.

The worst paths at the finish run from the miss buffers' tag-port registers
to the tag macros of the three pipes, which lie along the north band::

   -208.2  u_mb.tag_data_way[1]   -> u_tag_lp0.u_dtag.u_macro
   -175.7  u_mb.tag_data_tag[18]  -> u_tag_lp0.u_dtag.u_macro
   -174.6  u_mb.tag_data_way[2]   -> u_tag_sp.u_dtag.u_macro
   -169.5  u_mb.tag_meta_way[1]   -> u_tag_lp0.u_mtag.u_macro

The clock tree costs 100 to 140 ps of setup: clock gates take their clock
well ahead of their registers, which shortens paths into gate enables. Hold
repair at the route stage added about 9,400 cells on global-route
parasitics. A sign-off run of ``slack,electrical`` on an earlier build of the
same netlist read -102.4 ps setup (119 endpoints) and +7.4 ps hold, with one
SRAM clock buffer input at 0.37 ns slew against 0.32 and seven
``l2_binv_addr`` inputs without a port buffer.

With the placed cells' current added, the flow's drop analysis read 9.8%
(VDD) and 5.6% (VSS) at 0.63 V, with hot spots under the tag macros where the
rail stacks are thinned.

Not run: the whole sign-off (the netlist is above the size that it fits on
this machine), the scan shift simulation and the equivalence proof on this
layout.
