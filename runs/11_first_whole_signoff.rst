==================================================
Run 11: first whole sign-off run on a routed layout
==================================================

The CI build of commit 9f95983 (RTL at ``SQ_DEPTH`` 17, flow with the stock
repair settings) was taken on through fill, extraction, GDS, views and the
bump feed points, and the whole sign-off command ran on it in both modes at
every corner, on two cores. The machine has 47 GB of memory; a 48 GB swap
file was added for the run, and the run's own process held up to 13 GB.

Layout
======

The flow's own reports on the finished database give the figures below.

==========================  ===========
Figure                      Value
==========================  ===========
Cells                       195,117
Utilization                 68.3%
Hold cells                  29,024
Setup WNS at SS (flow)      -279.9 ps
Hold WNS (flow)             -8.8 ps
SLVT share                  21.3%
==========================  ===========

The flow times with its crosstalk estimate and read about 217 ps worse than
the sign-off command did on the same layout.

Sign-off checks
===============

The run's verdict lines, in the order the command printed them::

   PASS  size, placement, design, crossings, grid, equiv, power, macros,
         lvs, rtl, electrical, parasitics, corners, bench, routing, gatesim
   FAIL  structure    5 of 6 items passed
         fail unread_input: 20 unread inputs not listed under [[allow]]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.7744 % (at most 3), 33.4 mV at u_mbank7.u_ram.u_macro
         fail drop/VSS: 4.7497 % (at most 3), 33.2 mV at u_dbank3.u_lo.u_macro
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.063078 ns (at least 0),
         u_sq.tail[0] to u_sq.g_forward[0].hit_data_1[68];
         142 of 57230 endpoints miss, by 2.49 ns in all
   ERROR coverage     1 of 2 items passed
         run test=ring_traffic does not pass: load pipe 0 id 88 got data
         0xe030, expected 0xfbb7

Lock was not applicable, since the run stood in a folder outside the
project's usual place; the CI runs compare it. Antenna is not applicable on
ASAP7, which has no antenna rules.

The timing check gave these slacks, from its own reports.

=======  ======  ============  ==========  ===========
Mode     Corner  Setup WNS     Setup TNS   Hold WNS
=======  ======  ============  ==========  ===========
func     SS      -63.1 ps      -2,490 ps   +20.2 ps
func     FF      +114.3 ps     0           +7.4 ps
shift    SS      +523.8 ps     0           +20.2 ps
shift    FF      +671.9 ps     0           +7.4 ps
=======  ======  ============  ==========  ===========

Causes and fixes
================

* structure: the pipes' ``va[47:44]`` and the store pipe's id are unread by
  the specification's design. They are now listed with their reasons
  (commit 327b77e).
* coverage: a replayed load whose mark the store queue had lapped twice
  forwarded from a younger store (section 7.3 of the specification). The
  simulator's plain build drew random numbers in an untaken branch of the
  testbench's fill model and its line-coverage build did not, so the two ran
  different traffic, and only the coverage build's traffic reached the
  fault. Fixed in
  dcfb8c9, with a test in run miss_order that fails on the old RTL, and the
  testbench's draw made the same in both builds (8caccf0).
* slack: the worst paths run from the store queue's tail into the forward
  compares and from the store-queue plan into the drain registers. Open.
* ir: the drop peaks at the macros' pin edges, where the M1 and M2 rails are
  fed through thinned stacks. Open.

Own checks
==========

On the same layout, the scan shift simulation passed (``SCAN SHIFT PASS: 16
chains, 24566 flip-flops, 1832 cycles``), the four-state reset check passed,
and the bank-path report showed six cycles to every bank with positive
slack. The targets script failed on the flip-flops' flavour (20,170 not
LVT), which the specification now leaves to repair (commit 39f7d88). It
measured clock slew at every tree pin, at most 45.3 ps at SS; the SDC sets
no clock slew limit.

The design rule check runs the kit's deck over 226 windows of the GDS, one
or two at a time on two cores. After 94 windows (about 70 minutes), the run
was stopped to leave memory for the whole run on the frozen RTL (run 12),
so this run has no verdict line for drc, clocks, sdc, constrained,
exceptions and goals. The 94 windows read held violations of these rules
among others (counts of markers, read from the deck's reports):

=============  ========
Rule           Markers
=============  ========
V5.M6.AUX.2    68,114
M4.S.5         18,790
V2.M3.AUX.2    10,223
M5.S.5         8,470
V4.M5.AUX.2    6,305
LIG.S.4-5      5,079
M5.W.3         4,338
M8.W.3         2,602
=============  ========
