=====================================================
Run 22: clock tree rework and first release 1.2 layouts
=====================================================

Run 22 builds the clock tree of release 1.2 and the first layouts of the
root design with the SRAM clock gates, the count fix and the spare cells.
The tree was first worked out on release 1.0's placement (run 18's, copied
from run 20's build), where only the tree and route stages change, and then
run on the root design from synthesis. Every figure is a flow figure at SS
from the finished database unless a sign-off check is named. Register clock
figures are those of ``make clock-measure``, registers only (run 21's
measure), against release 1.0's 374.4 to 427.3 ps and 53.0 ps of spread.
The layout tool ran on eight threads.

Tree on release 1.0's placement
===============================

Each step below was run on release 1.0's RTL and placement, from the tree
stage to the finish. The tree had been built of LVT cells, with each RTL
clock gate (ICGx1) rooting a branch of its own two stages deeper than a free
register, and hold repaired on global routes and again on the routed wires.

==========================================  ========  =========  ==========  ===========
Step (run 22)                               Setup     Latest     Spread      Hold cells
==========================================  ========  =========  ==========  ===========
Run 18 as built                             +0.4 ps   427.3 ps   53.0 ps     8,105
x1 SLVT tree cells and clock gates          tree stage only: 353.7 ps latest, 2,290 hold cells
x2 x1, no hold repair on global routes      +1.1 ps   365.7 ps   52.1 ps     2,857
x5 x2, a gate copy at each register         +18.4 ps  339.4 ps   38.0 ps     1,622
cluster
==========================================  ========  =========  ==========  ===========

The global-route estimate of the clock ran up to 37 ps later than the
routed clock (464.2 against 427.3 ps at the latest register in run 18), with
twice the spread, and the hold repair on it added 5,179 of run 18's 8,105
hold cells. Hold is now repaired on the routed wires alone (x2). The SLVT
tree took the latest register from 408.2 to 353.7 ps at the tree stage.

On x2 the latest path ran from the pin through six tree buffers into a
clock gate, a branch root and a branch leaf: the gated branch took 98 ps,
against about 45 ps for a free leaf. Each RTL gate is therefore copied once
for every cluster of at most 24 of its registers within 40 um (width plus
height), and each copy is an ICGx4 placed at its cluster's centre, where it
takes the place of a leaf buffer (``flow/vallenar_lsu/clock_gates.tcl``).
On release 1.0 the 181 gates took 2,242 copies, the tree fell from 1,961 to
642 buffers and from 98 to 66 mm of wire, and the latest register came to
339.4 ps (x5).

Three settings were tried and dropped:

- The tree builder's ``-clone_clock_gates`` changed nothing (x4).
- A skew bound of 20 ps in place of 30 ps made the tree 26 ps later for
  1 ps less skew (x6).
- The root buffer moved beside the clock pin put the pin's load on the
  root's long wire, and the mean register arrival at the tree stage rose
  from 321.4 to 360.1 ps (x7).

The SRAM tap, buffer and delay cells were moved to SLVT too.

Release 1.2 layouts
===================

On the root design each SRAM is clocked through its own gate, whose clock
pin the tree stage hangs on the early net through a tap, with the SRAM's
own buffer behind the gate (the gate alone would drive the SRAM's 25 fF
clock pin at over 300 ps of slew). The 49 spare groups (588 cells, 0.36% of
the finished cells) go in after global placement.

=======================================  ========  ========  =========  ========  ======  ==========
Layout (run 22)                          Setup     Hold      Latest     Spread    Hold    Router
                                                                                  cells   violations
=======================================  ========  ========  =========  ========  ======  ==========
22a commit 6ddedea                       +7.7 ps   +8.0 ps   323.2 ps   50.2 ps   1,057   69
22b 22a, taps on tree points near the    +14.1 ps  -0.7 ps   328.2 ps   56.9 ps   1,393   not run
SRAMs, early leaves stepped down
22c 22a, an SRAM clock branch of its     tree stage only: SRAMs 52 to 76 ps late, 11,950 hold cells
own from the root net
22d 22a, spare groups 6 um off the       +36.8 ps  +2.0 ps   333.0 ps   58.7 ps   1,366   123
SRAM pin edges
22f 22a, one more router pass after the  +7.8 ps   +8.0 ps   323.2 ps   50.2 ps   1,057   34
repair rounds
22g 22a, hold repaired to 10 ps on the   +7.7 ps   +10.1 ps  323.2 ps   50.2 ps   1,154   33
routed wires (commit 6bad241)
=======================================  ========  ========  =========  ========  ======  ==========

The router violations of 22a, 22b and 22d are those of the router's report
of the main route, which the repair rounds leave out of date. From 22f on
the report is written from a last check of the finished wires, which read
34 on 22a's wires; the extra router pass of 22f left the same 34.

Layout 22a is the one kept. Its SRAM clocks need an early net, since the
gate and the SRAM's buffer add two cells to a register's leaf, and 29 of
the 30 taps were hung on the root net. The root then drove 33 loads at
111.6 ps of slew, and the register spread widened to 50.2 ps, against 38.0
ps on release 1.0's RTL. Taps on tree points near the SRAMs (22b) still
needed the root net, and a branch of its own from the root net (22c)
clocked the SRAMs too late. Stepping early leaf cells down a size (22b)
moved little and left the routed repair short of its hold target.

The router's report of 22a gave 69 violations, 56 of them in the 12 um in front of
``u_dbank4.u_hi.u_macro``'s read data pins at the die's south edge. That
corner holds 330 cells against 269 in run 18, 46 of them slew repair
buffers on the SRAM's pins against 15. A spare group stood 1.3 um from that
pin edge, but with the groups kept 6 um away (22d) the corner still left
123 violations, so the spares are not the cause. The channel mouth in
front of the pins is already held to half density in global placement, and
the repair buffers are placed after that hold is taken off.

The pictures of layout 22g are drawn by ``make pictures`` from its placed
and globally routed DEFs: the spare groups (doc/spares_run22g.png), the
placement by unit (doc/placement_units_run22g.png) and the global route's
congestion (doc/congestion_run22g.png). As in run 18, the north-east of the
core, east of the miss buffers, holds few cells.

Sign-off checks on 22a
======================

The sign-off command ran the parasitics, corners, slack, clocks,
electrical, power and equiv checks on layout 22a::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001023 ns (at least 0), scan_in[3] to u_dbank3.lo_pending$_SDFF_PP0_/SI; 4 of 60497 endpoints miss
         fail hold/shift/FF: -0.001023 ns (at least 0), scan_in[3] to u_dbank3.lo_pending$_SDFF_PP0_/SI; 4 of 60497 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed

The goals check found only the power goal among the figures of a partial
run. Setup passes with +20.6 ps at SS, +179.6 ps at TT and +229.7 ps at FF
in the functional mode, against +13.1 ps at SS for release 1.1. Hold is
+7.2 ps at SS, +0.5 ps at TT and -1.0 ps at FF. The clock check reads a
largest clock slew of 39.5 ps and a port skew of 23.1 ps. The clock network
draws 15.9 mW, against 10.1 mW in release 1.0, for the gate copies and the
SLVT tree.

The power table of that run sums to 75.9 mW at TT on the workload, against
150.2 mW for release 1.0. The SRAMs draw 40.4 mW of it (20.9 mW of
Liberty power and 19.5 mW added by the limits), against 120.7 mW, as run 21
estimated from the chip-enable duties (40.0 mW).

The sign-off equivalence check passed with the gate copies. The project's
own proof of the routed netlist first ended without an answer, because it
refuses copies of clock gates by default: 16,924 registers had no partner.
Its job now allows copied gates.

Layout 22g
==========

The sign-off hold miss of 22a is a scan input whose path read +8.0 ps in the
flow, the routed repair's margin, and -1.0 ps at sign-off, so the routed
repair now holds 10 ps of margin. On 22g the routed repair undid three of
its four rounds, which each brought 55 broken connections, and kept the
fourth, which left two pins over their Liberty limit of slew or load, the
worst by 26% (``_197723_/B1``). Layout 22g has 1,154 hold cells and 33
router violations in its finished wires, 29 of them shorts.

The sign-off command ran the parasitics, slack, electrical and power
checks on 22g, and then its frozen, placement and macros checks::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst _197723_/B1 0.3552 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst _197723_/B1 0.3552 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  placement    4 of 4 items passed
   ERROR macros       6 of 7 items passed
         error model/fakeram7_64x256: the model cannot be read: %Error: tests/bench/lsu_macro_read_check.sv:47:12: Can't find definition of scope/variable: 'vallenar_lsu'
   PASS  frozen       3 of 3 items passed

Hold now passes at every corner (+20.2 ps at SS, +7.4 ps at TT, +1.5 ps at
FF), setup is unchanged (+20.6 ps at SS) and the workload draws 75.9 mW.
The frozen check holds the pins, their order and the outline of release
1.1's finished DEF, rebuilt by ``make release-1.1-layout`` with both GDS
sums equal to the release notes. The macros check reads the SRAM model
alone, and the read data check listed with it reached the block's clock by
name, which the model alone lacks. The check now finds the cycle after the
last access from the testbench's clock period and the macro's own pins.
With it the macros check passes 7 of 7, the testbench passes its 12 runs,
and all 12 runs fail on the copy that reads the tag rows a cycle late
(``tests/bench/late_read_spoiled.sh``)::

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       7 of 7 items passed
   LATE READ SPOILED: all 12 runs failed on the copy, as they must

What was not run
================

No whole sign-off run of release 1.2 was made, so the rest of its checks
and the record figures are open. The bank-path report with the gate enables,
the scan shift and the targets script were not run on 22a.
