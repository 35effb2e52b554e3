=================================================================
Run 21: analysis of release 1.0's finished layout for release 1.2
=================================================================

Run 21 changes no design file and builds no layout. It reads the finished
build of run 20's release 1.0 rebuild, whose GDS sum (``2a07e17e…``) equals
that of run 18, so every figure below is one of run 18's database. The
sign-off figures come from run 20's sign-off run on that build (power table,
workload activity and report), and the layout figures from the flow's timer
at SS on its finished database, with the same extraction that the finish
stage uses. Release 1.1's finished build of run 20 (GDS ``f0ab2fc8…``) was
read for the clock measure and the hold count. The scripts are
``scripts/power_split/power_split.py``, ``scripts/clock_tree`` and
``scripts/hold_causes``, run through ``tools/clock_tree.sh`` and
``tools/hold_causes.sh`` (make targets in ``tools/clock_tree.mk``).

Power at TT on the workload
===========================

The sign-off power run gives each instance's internal, switching and
leakage power at TT on the workload activity, and groups the instances as
it forms its own figures: the SRAMs by cell, the cells with a clock on an
output (tree buffers, clock gates and SRAM clock cells) as clock cells, the
registers of ``all_registers``, and the rest. The table keeps those groups,
takes the leakage of every standard cell into a class of its own and leaves
the SRAMs' leakage in their Liberty power. The switching power of a clock
cell is that of the net it drives, so the clock network's switching row is
the clock-net switching, register clock pins included. The classes sum to
the command's ``power_mw``.

=================================  =========  =========  =========  =========  =========
Class (run 20 sign-off, run 18)    Instances  Internal   Switching  Leakage    Total
=================================  =========  =========  =========  =========  =========
SRAMs, Liberty power               30         96.91 mW   0.47 mW    3.87 mW    101.24 mW
SRAMs, 0.65 mW each (limits)       30                                          19.50 mW
Clock network, clk tree buffers    1,723      3.44 mW    5.53 mW               8.97 mW
Clock network, SRAM clock cells    63         0.31 mW    0.69 mW               1.00 mW
Clock network, clock gates         181        0.11 mW    0.03 mW               0.14 mW
Clock network, ring_clk buffers    17         0.01 mW    0.02 mW               0.03 mW
Registers                          25,190     13.12 mW   0.37 mW               13.49 mW
Combinational logic                378,047    1.57 mW    3.80 mW               5.37 mW
Standard-cell leakage                                               0.43 mW    0.43 mW
Sum                                                                            150.17 mW
=================================  =========  =========  =========  =========  =========

The five classes are therefore SRAMs 120.74 mW, clock network 10.14 mW,
registers 13.49 mW, combinational logic 5.37 mW and leakage 0.43 mW. The
command's own ``clock_power_mw`` (10.15), ``sequential_power_mw`` (13.56)
and ``combinational_power_mw`` (5.72) are the same groups with their
leakage. The combinational class holds the 8,105 hold cells, which draw
0.16 mW, and the fill, decap and tap cells, which draw nothing. The split is
``scripts/power_split/power_split.py`` on the build's sign-off folder, the
limits file and the SRAM's Liberty view. It stops where the classes do not
sum to ``power_mw``, and on a copy of the table without the row of
``u_tag_sp.u_mtag.u_macro`` it stopped so::

   power split: classes sum to 146.150 mW, sign-off gives 150.172 mW

Every SRAM's clock pin carries 1.345 pJ on each rise and each fall in the
Liberty view, for any slew, and sees 2.40096e9 transitions a second in the
workload activity, so the clock pin takes 3.229 mW of each macro. That is
96.88 mW of the SRAMs' 96.91 mW internal power, against 0.03 mW on their
other pins. With each macro's clock gated on its chip enable, the SRAMs are
estimated at 40.00 mW, on these assumptions:

* The clock pin sees one rise and one fall in exactly the cycles whose chip
  enable is high at the rising edge. Its energy so scales with the duty of
  ``ce_in``, which changes only after a clock edge, so that its share of
  time high is its share of cycles.
* Pin switching, the other internal power and the leakage stay as they are.
* The sign-off command still adds 0.65 mW to every macro (Vallenar-LSU
  Specification, section 12.3), as it does now whatever the macro's
  activity, to the metadata banks enabled in 0.5% of cycles too.
* The new gate cells are not counted, nor the drop in the SRAM clock cells
  behind them (1.00 mW now).

The workload would then draw about 69.4 mW against 150.2 mW (estimate). A
macro that is never enabled still draws 0.78 mW (0.13 mW leakage and the
0.65 mW), above the 0.4 mW idle power of the specification (section
12.3).

Chip-enable duty of the SRAMs
=============================

The table gives the share of the workload's 3,108 cycles in which each
macro's ``ce_in`` is high and the number of such cycles, from the duty in
run 20's sign-off activity (its window is the whole run, reset and warm-up
included). It also gives the share with ``we_in`` high and the macro's
power now and with its clock gated as above. The sum row adds the duties,
which gives the macros enabled in an average cycle. The SRAM model in tb/
(``fakeram7_64x256``) reads or writes only when ``ce_in`` is 1, so the
enable is active high. The Liberty view names no polarity, since none of
its power or timing groups depends on ``ce_in``.

==============================  ========  =======  ========  =========  =========
SRAM                            ce_in     Cycles   we_in     Now        Gated
==============================  ========  =======  ========  =========  =========
``u_dbank0.u_hi.u_macro``       12.38%    385      1.35%     4.03 mW    1.20 mW
``u_dbank0.u_lo.u_macro``       14.60%    454      2.77%     4.04 mW    1.28 mW
``u_dbank1.u_hi.u_macro``       12.99%    404      1.35%     4.03 mW    1.22 mW
``u_dbank1.u_lo.u_macro``       15.50%    482      2.64%     4.03 mW    1.31 mW
``u_dbank2.u_hi.u_macro``       11.74%    365      1.35%     4.04 mW    1.19 mW
``u_dbank2.u_lo.u_macro``       15.18%    472      2.77%     4.04 mW    1.30 mW
``u_dbank3.u_hi.u_macro``       11.13%    346      1.35%     4.03 mW    1.16 mW
``u_dbank3.u_lo.u_macro``       13.70%    426      2.64%     4.04 mW    1.25 mW
``u_dbank4.u_hi.u_macro``       12.42%    386      1.35%     4.03 mW    1.21 mW
``u_dbank4.u_lo.u_macro``       13.96%    434      2.41%     4.04 mW    1.26 mW
``u_dbank5.u_hi.u_macro``       12.35%    384      1.35%     4.04 mW    1.21 mW
``u_dbank5.u_lo.u_macro``       14.92%    464      2.64%     4.03 mW    1.29 mW
``u_dbank6.u_hi.u_macro``       11.68%    363      1.29%     4.04 mW    1.18 mW
``u_dbank6.u_lo.u_macro``       15.09%    469      2.70%     4.04 mW    1.30 mW
``u_dbank7.u_hi.u_macro``       11.74%    365      1.29%     4.04 mW    1.19 mW
``u_dbank7.u_lo.u_macro``       13.67%    425      2.25%     4.03 mW    1.25 mW
``u_mbank0.u_ram.u_macro``      0.51%     16       0.26%     4.01 mW    0.80 mW
``u_mbank1.u_ram.u_macro``      0.51%     16       0.26%     4.01 mW    0.80 mW
``u_mbank2.u_ram.u_macro``      40.04%    1,245    0.26%     4.01 mW    2.08 mW
``u_mbank3.u_ram.u_macro``      0.51%     16       0.26%     4.01 mW    0.80 mW
``u_mbank4.u_ram.u_macro``      0.51%     16       0.26%     4.01 mW    0.80 mW
``u_mbank5.u_ram.u_macro``      0.51%     16       0.26%     4.01 mW    0.80 mW
``u_mbank6.u_ram.u_macro``      0.51%     16       0.26%     4.01 mW    0.80 mW
``u_mbank7.u_ram.u_macro``      0.51%     16       0.26%     4.01 mW    0.80 mW
``u_tag_lp0.u_dtag.u_macro``    40.85%    1,270    0.26%     4.01 mW    2.10 mW
``u_tag_lp0.u_mtag.u_macro``    40.85%    1,270    0.26%     4.01 mW    2.10 mW
``u_tag_lp1.u_dtag.u_macro``    40.85%    1,270    0.26%     4.01 mW    2.10 mW
``u_tag_lp1.u_mtag.u_macro``    40.85%    1,270    0.26%     4.01 mW    2.10 mW
``u_tag_sp.u_dtag.u_macro``     39.79%    1,237    0.26%     4.02 mW    2.07 mW
``u_tag_sp.u_mtag.u_macro``     39.79%    1,237    0.26%     4.02 mW    2.08 mW
Sum                             5.00      15,531   0.35      120.74 mW  40.00 mW
==============================  ========  =======  ========  =========  =========

Averaged over the whole run, 5.00 of the 30 macros are enabled in a cycle.
The measured window of the workload is 1,199 of the 3,108 cycles and holds
nearly all accesses, and within it about 12 macros are enabled a cycle
(estimate from the run totals): six tag copies, one metadata bank, four
data macros for the two loads, and the read and write cycles of the
drained stores.

The rows follow from the RTL and the workload test of the testbench:

* Every access of the workload lies in data set 5 (``va_at``), so its
  metadata bank, ``va[9:7]``, is always bank 2. ``u_mbank2`` is enabled in
  nearly every cycle of the window, once a cycle and not three times,
  because the three pipes ask for one metadata row in a cycle (both
  patterns keep them in one page group) and the arbiter lets every
  requester of a row share one read.
* The other seven metadata banks see only the fills of the eight metadata
  lines of the warm-up, one word each. Every write in a bank is a
  read-modify-write (``lsu_meta_bank``), so each fill enables the macro for
  two cycles: 16 cycles, 8 of them writes.
* Each pipe's tag lookup (``lsu_tag_lookup``) reads its data tag copy and
  its metadata tag copy for every access, so both copies of a pipe follow
  that pipe's accesses (1,199 in the window for each load pipe, and the
  stores for the store pipe), plus the eight tag writes of the fills.
* A load reads both macros of its data bank (``pa[5:3]``), since the way is
  known only in the next cycle, and the word moves over all eight banks, so
  the data macros run between 11% and 16%. The lo macros (ways 0 to 3)
  are written twice as often as the hi macros, which agrees with pattern
  1 storing 600 times into one line that was filled first into an empty
  set and so into way 0. Each store drain enables its macro for two cycles.

Clock tree of clk at SS
=======================

``tools/clock_tree.sh levels`` walks the tree from the ``clk`` pin through
its buffers, clock gates and SRAM clock cells. A cell's level is its place
on the path from the pin. Arrivals are late rise arrivals at SS with the
flow's 5% derates, wire is the routed length of the nets that the level's
cells drive, and slew is the largest at their loads. The tree holds 1,967
cells (1,723 buffers, 181 clock gates, 63 SRAM clock cells) and 102.3 mm of
wire. The table below is run 18's finished layout.

=====  =====  ===============================  =====  =====  ===========  ==========  ======  ============  ======  ============
Level  Cells  Tree buffers                     Gates  SRAM   Fanout min,  Wire        Slew    Arrival       Regis-  Their
                                                      cells  mean, max    (um)        (ps)    (ps)          ters    arrival (ps)
=====  =====  ===============================  =====  =====  ===========  ==========  ======  ============  ======  ============
1      1      BUFx16f 1                        0      0      3, 3.0, 3    150.2       49.6    95.5          0
2      3      BUFx16f 3                        0      0      1, 3.0, 4    467.7       70.7    135.6-146.2   0
3      9      BUFx16f 9                        0      0      1, 3.8, 6    1,221.8     67.3    172.6-204.0   0
4      34     BUFx16f 14, BUFx8 10, BUFx12 2,  5      1      1, 2.5, 16   1,272.5     212.4   217.8-251.6   0
              BUFx4 2
5      85     BUFx16f 23, BUFx12 7, BUFx8 5,   39     10     1, 2.4, 11   4,221.8     99.5    243.0-386.0   0
              BUFx4 1
6      207    BUFx16f 60, BUFx4 13, BUFx8 13,  87     29     1, 2.0, 14   11,316.9    123.0   273.1-382.7   0
              BUFx12 5
7      402    BUFx16f 186, BUFx8 65,           36     22     1, 7.3, 45   28,932.7    126.1   300.8-416.0   1,916   378.1-417.2
              BUFx12 54, BUFx4 39
8      991    BUFx8 426, BUFx4 246,            14     1      1, 17.0, 64  44,525.1    56.1    334.6-421.9   16,597  374.4-427.3
              BUFx16f 171, BUFx12 133
9      232    BUFx16f 111, BUFx8 59,           0      0      1, 26.9, 52  10,157.5    45.9    363.4-409.0   6,228   382.9-410.5
              BUFx4 32, BUFx12 30
10     3      BUFx16f 3                        0      0      22, 24.7,    74.7        20.9    390.5-390.7   74      391.0-392.4
                                                             27
=====  =====  ===============================  =====  =====  ===========  ==========  ======  ============  ======  ============

The pin reaches the root buffer over 106.5 um of wire. The constraints
drive every input, ``clk`` included, from a BUFx4, so the root's input
sees the clock 51.7 ps after the pin. Most registers hang 8 cells below
the pin. The latest and the earliest register take these paths::

   latest register: u_front_sp.c1_replay_size[1]$_DFF_P_, 427.3 ps, 8 tree cells
     cell                       master     fanout  wire_um    in_ps   out_ps  cell_ps slew_ps
     clkbuf_0_clk               BUFx16f         3    150.2     51.7     95.5     43.8    49.6
     clkbuf_2_2_0_clk           BUFx16f         4    209.3    105.3    143.9     38.7    70.7
     clkbuf_3_2__f_clk          BUFx16f         6     94.1    163.1    204.0     40.8    33.9
     clkbuf_leaf_6_clk          BUFx12          6     94.9    209.5    251.6     42.0    39.9
     u_front_sp.u_c1_gate.u_icg ICGx1           1      1.4    254.4    284.4     30.0    34.4
     clkbuf_0__032927_          BUFx16f         4    214.8    284.7    321.1     36.4    82.3
     clkbuf_2_3__f__032927_     BUFx12          1     18.4    344.1    387.6     43.5    19.7
     clkbuf_leaf_7__032927_     BUFx16f        28    108.8    389.2    421.9     32.7    38.1
     in cells 307.9 ps, in wires 119.4 ps (the pin's own arrival included)

   earliest register: u_mb.wb_credit_in$_DFF_P_, 374.4 ps, 8 tree cells
     clkbuf_0_clk               BUFx16f         3    150.2     51.7     95.5     43.8    49.6
     clkbuf_2_2_0_clk           BUFx16f         4    209.3    105.3    143.9     38.7    70.7
     clkbuf_3_5__f_clk          BUFx16f         5    169.2    153.7    191.2     37.5    53.9
     clkbuf_leaf_16_clk         BUFx16f         5    136.2    198.1    234.1     36.0    39.9
     clkbuf_leaf_38_clk         BUFx16f         4    115.8    242.3    275.2     33.0    33.0
     clkbuf_6_15_0_clk          BUFx4           1      0.8    280.1    311.1     31.1    13.0
     clkbuf_7_28__f_clk         BUFx4           1      1.0    311.2    337.5     26.3    13.4
     clkbuf_leaf_102_clk        BUFx8           2     93.3    337.6    371.2     33.6    30.5
     in cells 280.0 ps, in wires 94.4 ps (the pin's own arrival included)

All 181 clock gates are ICGx1. Each drives one BUFx16f, the root of a
branch of its own with one to three levels, and 18,772 of the 24,815 clk
registers (75.6%) sit behind a gate. The table gives the gates by level.

=======  =====  ================  ==================  ===============  ===============
Level    Gates  Registers behind  Clock pin arrival   Output arrival   Largest fanout
                (min, mean, max)  (ps)                (ps)
=======  =====  ================  ==================  ===============  ===============
4        5      64, 99.8, 243     182.5-201.1         217.8-231.0      1
5        39     64, 211.5, 512    222.3-258.3         248.4-289.6      1
6        87     32, 79.4, 256     255.4-301.1         285.0-334.0      2
7        36     13, 70.5, 80      277.4-333.5         309.7-359.5      2
8        14     6, 41.4, 80       308.2-348.9         334.6-385.0      6
=======  =====  ================  ==================  ===============  ===============

The registers behind a gate arrive from 378.1 to 427.3 ps (mean 399.2 ps),
those on the free tree from 374.4 to 410.0 ps (mean 391.8 ps). After
routing, 80 tree nets are over the tree's 55 ps slew aim. The worst is the
tap of ``u_mbank6`` (212.4 ps on 309.5 um), and the next nine are branch
roots behind clock gates, BUFx16f cells driving 271 to 338 um with fanouts
of 4 to 9 (105.9 to 126.1 ps). The clock tree stage, on placement
estimates, had given 408.2 ps for the latest register, so routing and
extraction add 19.1 ps to it.

Each SRAM is clocked through a tap buffer beside a tree net (21 BUFx12 and
9 BUFx4), a BUFx8 beside its clock pin, and on three macros a BUFx2 delay
cell between them. The taps hang on nets of levels 3 to 5, with tap wires
of 6.6 to 309.5 um. The SRAM clock pins arrive from 338.2 to 389.4 ps
(mean 356.2 ps), 41.2 ps ahead of the register mean.

Clock measure
=============

The measure that the release 1.2 targets use is ``tools/clock_tree.sh
measure`` (``scripts/clock_tree/clock_measure.tcl``). It reads a finished
database in the flow's timer at SS, extracts it as the finish stage does,
and takes the late rise arrival at the clock pin of every flip-flop on
``clk``, as the integration notes' clock table does (section 4.1). SRAM
clock pins, spare flip-flops (``spare_*``) and clock gates are reported on
lines of their own and never enter the register figures. It fails where a
clock pin has no ``clk`` or ``ring_clk`` arrival, where no register is on
``clk``, and where the database or its clock is missing.

==================================  ===================  ===================
Figure at SS (flow's timer)         Release 1.0          Release 1.1
                                    (run 18 layout)      (run 20 ECO build)
==================================  ===================  ===================
clk registers                       24,815               24,815
Earliest register                   374.4 ps             374.4 ps
Latest register                     427.3 ps             427.3 ps
Mean                                397.4 ps             397.4 ps
Spread                              53.0 ps              53.0 ps
SRAM clock pins, earliest to        338.2 to 389.4 ps    338.2 to 389.4 ps
latest (30)
Clock gates, clock pins (181)       182.5 to 348.9 ps    182.5 to 348.9 ps
Spare flip-flops                    none                 none
==================================  ===================  ===================

Release 1.0's latest register is the 427.3 ps of the integration notes,
but its earliest register is 374.4 ps, not 338.2 ps, and the spread 53.0 ps,
not 89.1 ps. The 338.2 ps is the clock pin of ``u_dbank0.u_hi.u_macro``.
The flow's finish report leaves SRAMs out of its clock figures by the
timer's ``is_macro`` property, which the layout tool's timer gives as 0 for
the SRAM (it sets ``is_memory``), so its minimum and mean include the 30
SRAM clock pins. The mean moves by less than 0.1 ps. Release 1.1's ECO
moved no clock arrival by 0.1 ps. The measure's output on release 1.0::

   pins                 count earliest_ps  latest_ps    mean_ps  spread_ps
   registers            24815      374.4      427.3      397.4       53.0
   SRAM clock pins         30      338.2      389.4      356.2       51.1
   spare flip-flops         0          -          -          -          -
   clock gates            181      182.5      348.9      276.6      166.3
   ring_clk registers     375
   MEASURE PASS

On a copy of the layout with ``clk`` cut at the root buffer's input
(``tools/clock_tree.sh spoil``, ``make clock-measure-spoiled``) and on a
database path that does not exist, the measure failed, as it must::

   clock measure: 24845 clock pins without a clk or ring_clk arrival, first u_arbiter.drain_age[0]$_SDFFE_PP0P_/CLK
   MEASURE FAIL
   clock measure failed the layout without clk, as it must

   clock measure: no database build/runs21/no_such.odb
   MEASURE FAIL

Hold cells by cause
===================

``scripts/hold_causes/hold_causes.tcl`` puts each hold cell down to the
shortest path through it, in the flow's timer with both corners loaded, as
in run 14e. As it stood, it told an SRAM input by the same ``is_macro``
property, so it could never count one, and the hold cells on SRAM inputs
fell under register pairs. It now tells an SRAM by its master. The
table gives run 14e's count, run 18's finished layout on the count of run
14e, and the same layout with SRAM inputs counted. Release 1.1's finished
layout gives the same number for each cause as release 1.0's.

=====================  ===============  ===============  ==================
Cause                  Run 14e          Run 18, as 14e   Run 18, SRAM
                       (finished)       (finished)       inputs counted
=====================  ===============  ===============  ==================
Register pair          4,819 (67.8%)    4,601 (56.8%)    3,707 (45.7%)
Input port             943 (13.3%)      2,704 (33.4%)    2,704 (33.4%)
Scan shift             1,345 (18.9%)    800 (9.9%)       800 (9.9%)
SRAM input             0                0                894 (11.0%)
Total                  7,107            8,105            8,105
=====================  ===============  ===============  ==================

Run 14e's shares are therefore not those of run 18, and its register pairs
include the hold cells on SRAM inputs too.

Reading for the release 1.2 plan
================================

The insertion delay is set by the number of cell stages. A register hangs 7
to 10 cells below the pin, most of them 8, and each cell costs 26 to 44 ps
at SS with the derate, which makes 280 to 308 ps in cells on the two paths
above. Wire adds 94 to 119 ps, and 51.7 ps of it comes before the root,
where the BUFx4 that the constraints put in front of ``clk`` drives
106.5 um into the root BUFx16f. The three top levels, 13 BUFx16f with
1.8 mm of wire, have taken 172.6 to 204.0 ps when they hand over to
level 4.

The clock gates deepen the tree. Each ICGx1 is a stage of its own (30 ps)
and starts a branch whose root BUFx16f drives up to 338 um at slews of 82
to 126 ps. Paths that would arrive early are padded with buffers that
drive a single load, such as the two BUFx4 on the earliest path, and the
tree holds 117 of them. The latest register is behind such a branch root,
whose 214.8 um net costs it 23.0 ps of wire and a slow edge into the next
stage. The register spread of 53.0 ps splits into 35.6 ps across the free
tree and 49.2 ps across the gated branches, and routing adds about 19 ps
to the latest register after the tree stage. The SRAM clock cells add two or three stages beside the
tree, and a tap chosen by arrival can lie far from its macro (309.5 um and
212.4 ps for ``u_mbank6``).

On this measure the targets of release 1.2 are at most 341.8 ps for the
latest register (80% of 427.3 ps) and at most 35.3 ps for the spread (two
thirds of 53.0 ps). The changes below are proposed for the plan. Their gains are estimates from the
figures above, not measured.

+----------------------------------------------+----------------------------------------------------+
| Change                                       | Expected gain                                      |
+==============================================+====================================================+
| Gate the SRAM clocks on their chip enables   | SRAMs 120.7 to about 40.0 mW, workload about 69.4  |
|                                              | mW against the 125.0 mW goal                       |
+----------------------------------------------+----------------------------------------------------+
| Put the gated branches at the leaves (each   | One to two stages off 75.6% of the registers       |
| gate beside its registers, one gate or one   | (about 35 to 75 ps), no padding of the paths that  |
| gate clone a cluster), with the skew bound   | arrive early, most of the 49.2 ps gated spread     |
| kept                                         |                                                    |
+----------------------------------------------+----------------------------------------------------+
| Put the root buffer at the clk pin, with a   | Part of the 51.7 ps before the root, about 15 to   |
| smaller input, and a strong trunk into the   | 25 ps                                              |
| core                                         |                                                    |
+----------------------------------------------+----------------------------------------------------+
| Fewer and longer top levels on the upper     | About one stage of the 204 ps of levels 1 to 3     |
| layers                                       |                                                    |
+----------------------------------------------+----------------------------------------------------+
| Take each SRAM tap from a tree net within    | The 212.4 ps slew and the latest SRAM clock pin,   |
| reach (60 um), with the gate beside the      | and a lead that holds for the 894 hold cells on    |
| macro                                        | SRAM inputs                                        |
+----------------------------------------------+----------------------------------------------------+
| Repair clock-net slew after routing (80 nets | Part of the 19.1 ps that routing adds to the       |
| over 55 ps) and measure the spread at the    | latest register                                    |
| tree stage                                   |                                                    |
+----------------------------------------------+----------------------------------------------------+

The hold cells follow the same causes. The 3,707 register pairs and 800
scan-shift links come from the skew between launch and capture clocks. The
2,704 input-port cells come from the 0 ps minimum input delay, which counts
from the mean arrival, against registers clocked at or after it, so a
tighter tree near the pins reduces them too. The 894 on SRAM inputs meet
the macro's 50 ps hold time in its Liberty view less its clock lead.

Not run
=======

No layout was built and the sign-off command was not run. The power figures
are those of run 20's sign-off run and rest on the SRAM's abstract Liberty
view, so they are estimates, and the gated figure is an estimate on the
assumptions stated. The in-window macro count is estimated from the run
totals, since the activity covers the whole run. The tree levels were
measured on release 1.0 only. The spread at the clock tree stage was not
measured on the registers-only measure, since the measure needs a routed
database, and the flow's own clock figures, which include the SRAM clock
pins, were not changed in ``flow/lib``. Each session ran on four threads in
under 20 s and under 3 GB.
