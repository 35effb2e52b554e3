==========================================
Run 02: placement of the first unit netlist
==========================================

The pipeline units were the first to be written; the store queue and the
miss buffers were still empty. Synthesis gave 33,284 cells (7,767
registers), and the floorplan sized the outline at 410.40 x 205.20 um from
them. The run was made to bring up placement, scan swap and stitching on
real logic before the full RTL.

Cause
=====

Repair met setup before legalization, but legalization cost about 110 ps::

   flow: vallenar_lsu_timing stage=place setup_wns_ps=2.4 setup_tns_ps=0.0
   flow: vallenar_lsu stage=place setup_wns_ps=-107.6 setup_tns_ps=-902.5

The worst paths ran from SRAM read data back into the same SRAM's write
data, and from the bank merge registers into the SRAMs. At this outline the
pair channels were 15.6 um wide, so with a 1 um halo on each side their
rows were 13.6 um long and the 14 um row limit had removed them all. The
bank logic had no place beside its SRAMs.

A second cause showed once the channels held logic: the flow timed setup
from scan enable, which it leaves free for hold repair of the shift paths.
Twenty of the worst paths ran from ``scan_en`` into the crossbar registers,
paths that sign-off never times, since it holds scan enable constant in
each mode.

Fix
===

Rows down to 10 um are kept, setup is repaired once more on the legal
placement, and the flow cuts setup paths from scan enable.

=============================  ============  ============  ============
Figure                         Before        Channel rows  No scan_en
=============================  ============  ============  ============
placed setup WNS (ps)          -107.6        -49.3         75.7
placed setup TNS (ps)          -902.5        -8,827.4      0.0
hold WNS before the tree (ps)  -35.9         -33.6         -29.5
utilization (%)                62.9          62.9          62.8
SLVT share (%)                 7.7           6.2           8.9
=============================  ============  ============  ============

Not checked
===========

This netlist lacks the store queue and the miss buffers, so these figures
say nothing of the full design's timing. The early sign-off run on this
placement passed lock, placement (taps), sdc and exceptions, and failed
``constrained``: 2,613 endpoints were unconstrained in both modes. They are
the registers behind the banks' capture clock gates, whose enables were
constant while the store drain and the fills were unwritten, and the scan
outputs of the chains that end on them.
