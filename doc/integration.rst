================================
Vallenar-LSU Integration Notes
================================

1 Block
=======

Vallenar-LSU is the bounds-checking load/store unit of one application
processor core, hardened as one flat ASAP7 level named ``vallenar_lsu``. The
chip places it eight times, once for each core. Every copy is identical and
has no strap or per-instance parameter, and its register ring node needs no
address of its own because ring packets are routed by hop count. Its
behaviour at the ports is given in the Vallenar-LSU Interface Specification
and its organization in the Vallenar-LSU Specification.

Every figure below comes from run 18 unless another run is named. Run 18
was built from the layout inputs of commit 16a7041 and released as 1.0 at
commit 25fb63f, whose clean checkout gave the same netlist and DEF. Since
run 17 the miss buffers move the victim start on tag reads only, keep a probed way taken
until its back-invalidate answer has copied it, and send a probe back to
wait when a miss takes its line as a dirty victim. The repair on the
detailed routes may now take up to four rounds. The floorplan, with its
macros and pins, is that of run 16 and run 17. Figures marked as flow figures
come from the layout flow's own timer and extraction. The others come from
the sign-off timer with the parasitics that the sign-off command extracted.
The whole sign-off run of the release is given in the release notes. The
views of section 7 are for integration trials, not for tape-out.

2 Outline and abutment
======================

The outline is 462.24 um by 231.12 um (106,833 um2), a 2:1 rectangle with
its long side north, frozen with the RTL. The north edge abuts the execution
cluster, and the L2 link runs along it from the top. Macros that touch the
core edge sit flush with it.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh. The LEF
abstract blocks every layer in use over the whole outline and leaves only the
pins open, so the parent routes no signal over the block.

3 Pins
======

Every wide interface lies on the north edge in the execution cluster's pin
order, west to east. Within an interface the signals follow the port tables
of the Vallenar-LSU Interface Specification, section 3, with bit 0 westmost.
North pins alternate between M5 and M7 and west pins between M4 and M6, each
on its layer's track grid. The table below gives each interface's span along
its edge, as pin centres in the LEF abstract of run 18 (x for the north edge,
y for the west edge, from the lower left corner of the outline), which are
those of run 16 and run 17. Against run 12 the north interfaces from load
pipe 1 to the fill start 0.8 um to 12.4 um further west, and the write-back
pins spread over a longer span to the same east end. The west pins have not
moved.

=====  =========================================  =====  ======  =================
Order  Interface                                  Pins   Edge    Span (um)
=====  =========================================  =====  ======  =================
1      Load pipe 0 (``lp0_*``)                    177    north   2.412 to 71.244
2      Load pipe 1 (``lp1_*``)                    177    north   71.440 to 143.056
3      Store pipe (``sp_*``)                      166    north   143.244 to 213.840
4      ``clk``, ``rst_n``                         2      north   214.092, 214.288
5      L2 request (``l2_req_*``)                  39     north   214.524 to 232.524
6      Back-invalidate (``l2_binv_*``)            36     north   232.720 to 245.868
7      Fill (``l2_fill_*``)                       263    north   246.096 to 347.472
8      Write-back (``l2_wb_*``)                   295    north   349.068 to 460.140
9      Register ring (``ring_in_*``,              92     west    154.512 to 183.180
       ``ring_out_*``)
10     ``ring_rst_n``, ``ring_clk``               2      west    153.872, 154.188
11     Scan (``scan_en``, ``scan_in``,            33     west    143.484 to 153.564
       ``scan_out``)
=====  =========================================  =====  ======  =================

The north edge carries 1,155 pins and the west edge 127. ``make check-lef``
holds the abstract to this order (section 7.2).

4 Clocks, resets and scan
=========================

4.1 Clocks
----------

The parent provides the clocks below.

============  =========================  ============  =====================
Clock         Functional mode            Shift mode    Pin
============  =========================  ============  =====================
``clk``       0.8333 ns (1.2 GHz)        10 ns         north, between the
                                                       store pipe and the L2
``ring_clk``  10 ns, asynchronous        10 ns         west
============  =========================  ============  =====================

The clock trees are built inside the block from their pins. The port
budgets count from the mean clock arrival at the block's registers, and the
port skew is the largest distance of a port register's arrival from that
mean, against a limit of 41.7 ps. The figures below are flow figures at SS
with the flow's derates, from the finished layout of run 18 and, where
named, from its clock tree stage. The sign-off command's own clock figures
at each corner are not given here, because its clock check was not part of
the sign-off run on run 18.

==========================================  ==================  ==============
Figure at SS                                Value               Stage
==========================================  ==================  ==============
``clk`` mean arrival at the registers       397.4 ps            finish
``clk`` earliest and latest register        338.2, 427.3 ps     finish
``clk`` port skew (``l2_wb_credit``)        23.0 ps             finish
``clk`` earliest input register             23.0 ps before      finish
                                            the mean
``ring_clk`` earliest and latest register   135.5, 160.6 ps     clock tree
SRAM clock lead over the registers that     -9.7 to 49.1 ps     clock tree
launch into it, over the 30 macros
==========================================  ==================  ==============

The Liberty models give the parent each clock's path through the tree as
the clock pin's minimum and maximum tree path, and the parent balances it
against the neighbour's registers. The table gives them for a rising edge
at the pin with a 0 ps slew, from the models of run 18. They carry no
on-chip variation.

==============  ==================  ==================  ==================
Clock           SS                  TT                  FF
==============  ==================  ==================  ==================
``clk``         265.9 to 359.9 ps   205.3 to 278.6 ps   169.0 to 231.8 ps
``ring_clk``    91.1 to 114.1 ps    70.5 to 90.7 ps     58.9 to 77.7 ps
==============  ==================  ==================  ==================

The SRAM macros are clocked ahead of the registers that launch into them,
and hold into the macros is met by delay cells on their inputs. On run 18
one macro is the exception: ``u_mbank6.u_ram.u_macro`` is clocked 9.7 ps
after its registers at the clock tree stage, and the 29 others lead by
10.2 ps to 49.1 ps (flow figures). Run 18 has 8,105 hold cells at the finish
(flow figure), against 5,482 on run 17.

4.2 Port budgets
----------------

The port budgets of the functional mode are the specification's and are
given below. They are measured from the mean clock arrival at the block's
registers, so the parent's budget at a pin is this figure plus the
insertion delay of section 4.1.

=====================================  ==============  ==============
Interface                              Input delay     Output delay
=====================================  ==============  ==============
Load and store pipes                   330 ps          300 ps
L2 link                                450 ps          450 ps
Register ring                          4 ns            4 ns
Scan ports, functional mode            330 ps          300 ps
Scan ports, shift mode                 4 ns            4 ns
=====================================  ==============  ==============

Every input is taken as driven by a ``BUFx4_ASAP7_75t_L`` and every port as
loaded with 10 fF. Every ``clk`` input drives a flip-flop at its pin and
every output leaves one, so the block has no combinational path from an
input to an output (Vallenar-LSU Specification, section 5.4). The ring
inputs are the exception and reach the ring registers through decode. On
run 18 the flow reads +0.4 ps of setup slack and +8.1 ps of hold slack over
every endpoint, port paths included (flow figures at SS and FF). Run 18
was also put through a sign-off run of the checks size, electrical, slack,
power, routing, goals, constrained and exceptions. Its slack check passes
in both modes at every corner, and the table below gives the lowest slack
of the functional mode at each corner, over register and output paths.

======  ==============  ==============
Corner  Setup slack     Hold slack
======  ==============  ==============
SS      +18.0 ps        +22.1 ps
TT      +151.6 ps       +13.2 ps
FF      +205.3 ps       +8.0 ps
======  ==============  ==============

On run 17 the whole sign-off run gave +18.3 ps of setup slack at SS and
+5.5 ps of hold slack at FF. Run 16, before the hold repair on the routes,
missed hold by 3.1 ps at FF at one input (``sp_req_data[33]``).

Neither the Liberty models nor the constraints limit fanout, and the
sign-off run notes that. A limit is not needed in the constraints of the
next layout, because what a fanout limit guards is already bounded by the
slew limit of 0.32 ns and the cells' capacitance limits, which the layout
meets at every corner (worst slew 0.297 ns at SS, release run of run 18).
The parent sees one load at each port: every one of the 731 nets of an
input port has a single load, the port's buffer or register. Inside the
block the finished layout of run 18 has the loads below, counted over its
177,836 signal and clock nets. The nets over 32 loads are repair buffers
and inverters that drive wide register banks, and the largest, 65 loads,
is a repair buffer.

=========  ==========
Loads      Nets
=========  ==========
0          50
1          100,541
2 to 4     47,910
5 to 8     15,373
9 to 16    7,537
17 to 32   5,367
33 to 64   1,057
65         1
=========  ==========

The loads were counted from the finished database of the release run of
release 1.0. A bound of 32 would touch 1,058 nets and only move their
delay, which already meets timing, into more buffers.

4.3 Resets
----------

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each enters
through a three-stage synchronizer in each clock domain. The lengths below
are the specification's.

====================================  =========================================
Rule                                  Value
====================================  =========================================
Shortest low time of each reset       60 ns, alone or together
Clocks during reset                   both running, since every flip-flop
                                      resets synchronously
Pipes ready after the later release   within 32 ``ring_clk`` periods
L2 end of the link                    reset with ``rst_n``
====================================  =========================================

The effect of each reset alone is given in the Vallenar-LSU Interface
Specification, section 7.

4.4 Scan
--------

``scan_en`` is 0 in the functional mode and 1 while shifting, and it also
enables every clock gate. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and the chains invert, since the scan flip-flops have an
inverting output only. The table below gives the chains of run 18 as its
clock tree stage stitched them, with the pin centres of their ports on the
west edge. The parent must connect each chain to a tester channel of the
matching clock.

=====  ============  ===========  =================  ==================
Chain  Clock         Flip-flops   ``scan_in`` y      ``scan_out`` y
=====  ============  ===========  =================  ==================
0      ``clk``       1,674        153.232 um         148.176 um
1      ``clk``       1,650        152.940 um         147.900 um
2      ``clk``       1,655        152.592 um         147.600 um
3      ``clk``       1,656        152.316 um         147.276 um
4      ``clk``       1,650        151.952 um         146.960 um
5      ``clk``       1,673        151.644 um         146.604 um
6      ``clk``       1,626        151.376 um         146.320 um
7      ``clk``       1,665        151.020 um         145.980 um
8      ``clk``       1,653        150.736 um         145.680 um
9      ``clk``       1,655        150.396 um         145.356 um
10     ``clk``       1,650        150.096 um         145.040 um
11     ``clk``       1,650        149.772 um         144.732 um
12     ``clk``       1,676        149.456 um         144.400 um
13     ``clk``       1,633        149.148 um         144.108 um
14     ``clk``       1,649        148.816 um         143.824 um
15     ``ring_clk``  375          148.524 um         143.484 um
=====  ============  ===========  =================  ==================

The chains hold 25,190 flip-flops. The longest (chain 12) sets the shift
length at 1,676 cycles. ``scan_en`` lies at y = 153.564 um. On run 18 the
scan shift simulation of the released netlist shifted every chain end to
end in 1,876 cycles (``make scan-shift``, section 7.2).

5 Power
=======

5.1 Rail current
----------------

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V (SS), 0.70 V (TT)
and 0.77 V (FF). The current a rail is that of the testbench's sustained
workload at TT, as the sign-off command's power check composes it, with
every macro at its Liberty power plus 0.65 mW (Vallenar-LSU Specification,
section 12.3). The figures of run 18 come from the power check of its
sign-off run, and the current is the total power at 0.70 V. On run 17 the
total was about 150.6 mW.

====================  ===============================  ==========================
Figure at TT          Run 18                           Run 15, on run 12's cells
====================  ===============================  ==========================
Total power           150.2 mW                         152.5 mW
Macros                120.7 mW                         120.8 mW
Current a rail        about 215 mA                     218 mA
====================  ===============================  ==========================

5.2 Bump model
--------------

The static drop of at most 3% a rail is the whole drop from the package to
the cells, and the block takes all of it. It is measured with feed points at
the parent's bumps: one bump a rail every 50 um, 45 for ``VDD`` and 36 for
``VSS`` over the outline, each fed onto the block's M9 straps under its
16 um pad, which gives 115 points for ``VDD`` and 88 for ``VSS``
(signoff/vallenar_lsu_power.toml, generated from the power grid). The parent
must place a bump of each rail every 50 um over the block and connect it
straight down to the M9 straps, with no drop of its own between the bump and
the strap. A parent that cannot do this must give the block a smaller share
of the 3%, and the drop must then be measured again. The drop check gives
1.92% on ``VDD`` and 1.69% on ``VSS`` on run 18 (2.20% and 1.69% on run
17). On the layout of run 15
(build gridfix/g1), with the same straps and feed points, it gave 3.89% on
``VSS`` at one rail piece beside an SRAM's pin edge, which run 16 and later
keep the end stacks of.

6 L2 link
=========

The link rules are given in the Vallenar-LSU Interface Specification,
section 5.5. The L2 side must keep them. The ones that the chip's L2 must be
built for are these:

#. The L2 holds 4 fill credits after each ``rst_n`` and the block 4
   write-back credits. Both credits return as one-cycle pulses, in the order
   of the beats.
#. The L2 sinks write-back beats and returns their credits without waiting
   for any request or fill, and a returned credit orders its beat ahead of
   every later request.
#. The L2 back-invalidates a line that it granted to the block only after it
   has received the credit of that grant's last fill beat.
#. The L2 sends at most one back-invalidate for a line until it has received
   the answer.
#. Every fill grants the line exclusively, and every request gets exactly two
   fill beats, beat 0 first.
#. ``l2_req_ready`` is registered in the block, so the L2 states its
   readiness one cycle ahead. A request is accepted at an edge where
   ``l2_req_valid`` is high and ``l2_req_ready`` was high at the edge
   before. An L2 that drives ready high in a cycle must therefore take a
   request presented in the next cycle, and it lowers ready one cycle before
   it runs out of room.
#. The far end of the link is reset with ``rst_n``.

The block registers every L2 input at its pin, so a write-back credit pulse
can be spent from the second cycle after it. The block answers every
back-invalidate once, and never waits for a fill, a request or a pipe before
it does so.

7 Hand-off views
================

7.1 Views
---------

The Makefile builds the views below from the final routed database. The
models are built from a run of the sign-off command's parasitics check
ahead of its whole run, whose parasitics they use, and ``make signoff``
runs both in that order. The small views are committed in views/, each with
a first line naming its generator. The views committed at release 1.0
(commit 25fb63f) are those of run 18, built from commit 16a7041. The release
run built them again from a clean checkout, and the sign-off command's
rebuilt check found the committed LEF and Liberty files equal to the fresh
build. The checksums of each release are in the release notes.

========================  =====================================  ============================
View                      File                                   Built by
========================  =====================================  ============================
GDS                       ``finish/vallenar_lsu.gds``            ``make gds``
Netlist, scan inserted    ``finish/vallenar_lsu.v``              ``make finish``
LEF abstract              ``views/vallenar_lsu.lef``             ``make views``
Liberty at SS, TT, FF     ``views/vallenar_lsu_slow.lib``,       ``make views``, one
                          ``_typical.lib``, ``_fast.lib``        session a corner
SPEF at SS, TT, FF        ``signoff/parasitics/SS.spef``, ...    ``make signoff``
SDC of each mode          ``views/vallenar_lsu_func.sdc``,       ``make views``
                          ``_shift.sdc``
========================  =====================================  ============================

The models are written from the constraints of the functional mode without
``set_driving_cell``, so they count no driver into the arcs, and are timed
with the parasitics that the sign-off command extracted from the same
layout, one corner a session. Their delay arcs carry no on-chip variation,
and the parent derates them by its own 5% as it derates its cells. Their
setup and hold arcs already hold the block's derates. The SDC views are the
constraints of each mode as resolved on the final layout, with every port
budget referred to the register whose clock arrival is the mean. The SPEF
files are the parasitics that the sign-off command extracted, one file a
corner.

The SRAM macro has only a typical timing view, derated by 10% at the other
corners. A model figure whose path starts or ends at a macro is therefore an
estimate. The model check of run 18 found no port with such a path, since
every port meets a register first, so every port figure of the models rests
on the cells' own corner views.

7.2 Checks of the views
-----------------------

Each view has a check of its own, run by make. Each check has a target of
the same name with ``-spoiled`` that runs it on a spoiled copy and expects
it to fail. The results are given below with the run that gave them.

=========================  ================================================  ================================
Target                     Check                                             Result
=========================  ================================================  ================================
``check-lef``              every port of the netlist is one pin of the       run 18: pass, 1,282 pins,
                           abstract, with its direction, on its edge and     1,155 north
                           layers, and the north pins follow the interface
                           order of section 3
``check-liberty``          every port of the netlist is in the model with    run 18: pass at SS and FF,
                           its direction and bus, and at SS and FF each      2,516 figures a corner
                           input's setup and hold slack and each output's
                           late and early slack agree within 5 ps between
                           the model in a parent and the layout timed with
                           sign-off's parasitics, every port started at its
                           clock's edge with no budget
``equivalence-release``    the released netlist, taps and fill removed,      run 18: pass
                           equals the RTL with ``scan_en`` held at 0
``scan-shift``             every chain of the released netlist shifts end    run 18: pass, 16 chains,
                           to end                                            25,190 flip-flops, 1,876
                                                                             cycles
``bank-paths``             every stage of every macro's request and return   run 18: pass, section 7.3
                           paths has a figure and positive setup slack at
                           SS, within 7 cycles from pin to pin
=========================  ================================================  ================================

Each check was run on a spoiled copy on the release build of run 18 and
failed as it must. The LEF check failed a copy with one pin lost, one off
its layers and two neighbours swapped. The Liberty check failed the typical
model given as the SS one with one port renamed (2,101 figures off). The
bank-path table failed a copy with one macro's stage figure lost and
another macro at 8 cycles. The scan shift failed a netlist with one scan input
cut (chain 4). The equivalence proof, on a copy of the released netlist
with the output buffer of ``lp0_resp_valid`` made an inverter, found the
difference at that port (exit 1):

::

   spoil_outputs: buffer BUFx2_ASAP7_75t_R of lp0_resp_valid made INVx2_ASAP7_75t_R
   equivalence: difference at lp0_resp_valid
   equivalence found the difference at lp0_resp_valid in the spoiled netlist, as it must

On run 12 the spoiled proof, with two output bits swapped, had ended without an answer.

Every port is in the models of run 18 with its direction and bus. Of 2,516
figures at each corner, every one agrees within 1.1 ps at SS and within
0.5 ps at FF. On run 17 the check failed on four hold figures of ring inputs, which reach the ring registers through decode,
where the model asked up to 16.0 ps more hold than the layout. The views
session had timed an AO32 whose A2 and A3 inputs carry one net as switching
together, which shortened the hold path from ``ring_in_data[1]``. Run 18's
views time tied gate inputs one by one, as the sign-off timer does, and at
SS the model and the layout now give ``ring_in_data[1]`` -19.7 ps and
-19.8 ps of hold slack with no budget. The setup of ``rst_n`` and
``ring_rst_n`` is not compared, because the layout times it against the
reset's maximum delay of 800 ps, which a model arc cannot hold.

7.3 Bank paths
--------------

A load's request reaches a bank and its data returns in six cycles from pin
to pin, against a bound of seven. The table below gives, for every macro,
the setup slack at SS of each register stage of its request path, from the
pipe input pins to the macro's inputs, and of its return path, from the
macro's outputs to the load response pins, with the cycles from pin to pin.
Each stage is timed on the chain with the fewest cycles, the first request
stage from the pins with their input budget and the last return stage to the
pins with their output budget. The distance is from the middle of the load
pipes' pins to the centre of the macro. The figures are the sign-off timer's
on run 18 (layout inputs of commit 16a7041), with the parasitics that
sign-off extracted (``make bank-paths``).

============================  ============  =======================  ========================================  ==========
Macro                         Distance      Request stages (ps)      Return stages (ps)                        Cycles    
============================  ============  =======================  ========================================  ==========
``u_dbank0.u_hi.u_macro``     116 um        90.7, 141.5, 278.6       267.9, 157.2, 118.2, 182.7                6
``u_dbank0.u_lo.u_macro``     167 um        90.7, 191.9, 247.3       255.1, 157.2, 118.2, 182.7                6
``u_dbank1.u_hi.u_macro``     164 um        90.7, 122.0, 349.8       304.9, 178.4, 118.2, 182.7                6
``u_dbank1.u_lo.u_macro``     215 um        90.7, 122.4, 323.1       278.2, 178.4, 118.2, 182.7                6
``u_dbank2.u_hi.u_macro``     256 um        90.7, 193.5, 402.1       385.4, 284.3, 118.2, 182.7                6
``u_dbank2.u_lo.u_macro``     197 um        90.7, 136.7, 422.0       378.4, 284.3, 118.2, 182.7                6
``u_dbank3.u_hi.u_macro``     212 um        90.7, 128.1, 322.1       335.9, 170.1, 118.2, 182.7                6
``u_dbank3.u_lo.u_macro``     263 um        90.7, 126.6, 322.2       318.6, 170.1, 118.2, 182.7                6
``u_dbank4.u_hi.u_macro``     304 um        90.7, 126.8, 382.4       375.0, 310.8, 118.2, 182.7                6
``u_dbank4.u_lo.u_macro``     245 um        90.7, 129.5, 371.5       383.2, 310.8, 118.2, 182.7                6
``u_dbank5.u_hi.u_macro``     349 um        90.7, 145.2, 361.3       308.9, 164.3, 118.2, 182.7                6
``u_dbank5.u_lo.u_macro``     290 um        90.7, 102.6, 369.2       317.5, 164.3, 118.2, 182.7                6
``u_dbank6.u_hi.u_macro``     396 um        90.7, 123.2, 152.8       322.3, 207.4, 118.2, 182.7                6
``u_dbank6.u_lo.u_macro``     337 um        90.7, 166.1, 279.4       322.8, 207.4, 118.2, 182.7                6
``u_dbank7.u_hi.u_macro``     441 um        90.7, 126.9, 245.4       298.7, 162.8, 118.2, 182.7                6
``u_dbank7.u_lo.u_macro``     382 um        90.7, 155.1, 308.8       269.2, 162.8, 118.2, 182.7                6
``u_mbank0.u_ram.u_macro``    430 um        89.4, 108.1, 341.8       336.3, 69.4, 56.2, 182.7                  6
``u_mbank1.u_ram.u_macro``    489 um        89.4, 95.7, 281.6        309.8, 127.5, 56.2, 182.7                 6
``u_mbank2.u_ram.u_macro``    427 um        89.4, 106.2, 372.3       280.1, 208.5, 56.2, 182.7                 6
``u_mbank3.u_ram.u_macro``    486 um        89.4, 91.0, 324.6        260.5, 210.8, 56.2, 182.7                 6
``u_mbank4.u_ram.u_macro``    474 um        89.4, 122.0, 233.2       292.8, 242.4, 56.2, 182.7                 6
``u_mbank5.u_ram.u_macro``    534 um        89.4, 92.7, 321.3        295.1, 228.4, 56.2, 182.7                 6
``u_mbank6.u_ram.u_macro``    522 um        89.4, 89.2, 227.4        283.9, 130.8, 56.2, 182.7                 6
``u_mbank7.u_ram.u_macro``    581 um        89.4, 107.3, 201.3       326.0, 149.6, 56.2, 182.7                 6
``u_tag_lp0.u_dtag.u_macro``  79 um         90.7, 153.4              128.9, 142.4, 157.2, 118.2, 200.0         6
``u_tag_lp0.u_mtag.u_macro``  27 um         91.6, 184.9              90.1, 102.7, 69.4, 56.2, 200.0            6
``u_tag_lp1.u_dtag.u_macro``  60 um         191.9, 173.6             82.6, 136.7, 167.7, 119.3, 182.7          6
``u_tag_lp1.u_mtag.u_macro``  120 um        200.0, 159.6             63.1, 69.7, 175.4, 70.4, 182.7            6
``u_tag_sp.u_dtag.u_macro``   153 um        174.9, 65.6              37.9, 42.4, 69.7, 69.4, 56.2, 182.7       7
``u_tag_sp.u_mtag.u_macro``   212 um        165.3, 47.8              30.2, 42.4, 69.7, 69.4, 56.2, 182.7       7
============================  ============  =======================  ========================================  ==========

The farthest macro is ``u_mbank7.u_ram.u_macro``, 581 um from the load
pipes' pins. It takes 6 cycles from pin to pin against the bound of 7. Its
request stages have 89.4 ps, 107.3 ps and 201.3 ps of setup slack at SS and
its return stages 326.0 ps, 149.6 ps, 56.2 ps and 182.7 ps. Every data and
metadata bank takes 6 cycles, and so do the load pipes' tag macros. The
store pipe's tag macros reach the load response pins only through the store
queue's forwarding, one cycle later, in 7.

Every stage of every macro has positive slack, so the bank-path check
passes on run 18 (``BANK PATHS PASS``). The first request stage, from the
pipe input pins to the registers at those pins, has at least 89.4 ps on
every chain, against 223.5 ps on run 16. Run 12, without those registers,
missed it by up to 19.7 ps. Over the data and metadata banks the lowest
request stage is 89.2 ps (``u_mbank6``) and the lowest return stage 56.2 ps
(the metadata banks' check stage). Over the tag macros the lowest are
47.8 ps on the request side and 30.2 ps on the return side, both at
``u_tag_sp.u_mtag``.

8 What the parent provides
==========================

The parent must provide the following:

* ``clk`` and ``ring_clk`` at their pins, with ``ring_clk`` asynchronous to
  ``clk``,
* ``rst_n`` and ``ring_rst_n`` of at least 60 ns, with both clocks running,
  and the L2's end of the link reset with ``rst_n``,
* an L2 that keeps the link rules of section 6,
* the ring neighbors on the west edge, and software that addresses the block
  by hop count,
* ``scan_en`` held at 0 in the functional mode, and the 16 scan chains
  connected by clock domain,
* one bump a rail every 50 um over the block, fed straight onto its M9
  straps,
* drivers and loads within the budgets of section 4.2, and no signal routing
  over the block.

9 Release 1.1
=============

Release 1.1 fixes the refetch erratum of release 1.0 (Vallenar-LSU Design
Review, section 5, E1) as a functional ECO on release 1.0's routed layout.
The ECO adds 102 gates in the store queue, beside the registers that they
feed (``doc/eco_cells_run19.png``), routes the nets that they touch again,
and repairs the few paths through them on the extracted routes. No
register, pin, clock tree cell or released cell placement changes, and the
outline, the power grid and the scan chains stay as they were. The table
below gives what an integrator takes again.

==========================  ======================  =====================================
View                        Release 1.1             Reason
==========================  ======================  =====================================
GDS                         take again              new cells and wires
Netlist, scan inserted      take again              new cells, same registers and chains
Liberty at SS, TT, FF       take again              arcs timed on the ECO layout
SPEF at SS, TT, FF          take again              the rerouted nets
SDC of each mode            take again              the same budgets, measured from
                                                    another register of the mean clock
                                                    arrival
LEF abstract                unchanged               the same file, byte for byte
Pin order, shapes, outline  unchanged               held by the frozen check
Scan chains                 unchanged               16 chains, the same order and length
Bump model, power           unchanged               the same grid and feed points
==========================  ======================  =====================================

The views of release 1.1 are committed in views/1.1/, and those of release
1.0 stay in views/. The ECO is built beside the released build by ``make
eco`` (build folder ``build/vallenar_lsu_eco``), and ``make signoff`` signs
off both. The release notes give the checksums of both releases.

The project's root design (``rtl/``, ``tb/`` and ``model/``) is release
1.1's, so the next layout starts from it. The released build of release
1.0 takes its sources from a copy that make derives from the root by taking
the refetch-failure patch back (``build/vallenar_lsu/src``), and each file
of the copy must equal a committed list of release 1.0's sums, or the build
stops. The netlists that synthesis gives from the copy and from the root
are the same files as those of the release runs before the sources were
moved (run 20).

10 Release 1.2
==============

Release 1.2 is a new layout of the root design, run 23, signed off by its
release run, run 24 (Vallenar-LSU Release Notes, section 4). Its pins, their order and shapes and the outline are those of release
1.1, which the sign-off command's frozen check holds. The port behaviour
changes where the six errata of releases 1.0 and 1.1 are mended (Vallenar-LSU
Release Notes, section 3). Three rules at the ports are new, each stated in
the Vallenar-LSU Interface Specification:

* ``l2_binv_ready`` is also 0 in the cycle before the block loads a new
  request onto the L2 request pins, at most every other cycle while
  requests wait (section 5.4), and from a back-invalidate's acceptance no
  request for its line leaves until the credit of its answer has returned
  (section 5.5).
* A pipe that keeps losing a bank goes ahead of the other pipes after
  ``PIPE_AGE`` cycles, and a load that loses its bank to other pipes'
  requests completes within 30 cycles of its acceptance (section 8).
* A miss drops the metadata lines of other ``asid`` values in its set, as a
  back-invalidate does (Vallenar-LSU Specification, section 8.4).

An L2 that relied on ``l2_binv_ready`` staying high with no answer waiting
must accept the one-cycle fall. The table below gives what an integrator
takes again.

==========================  ======================  =====================================
View                        Release 1.2             Reason
==========================  ======================  =====================================
GDS                         take again              a new layout
Netlist, scan inserted      take again              new RTL, 16 chains of 25,246 flops
Liberty at SS, TT, FF       take again              the new layout's arcs and clock tree
SPEF at SS, TT, FF          take again              a new layout
SDC of each mode            take again              the same budgets on the new tree
LEF abstract                unchanged               the same file as release 1.0's
Pin order, shapes, outline  unchanged               held by the frozen check
==========================  ======================  =====================================

The clock tree is built of SLVT cells, and the models give a shorter path
from each clock pin to the registers. The table gives the clock pin's
minimum and maximum tree path for a rising edge with a 0 ps slew, from the
models of run 23 (views/1.2/), with release 1.1's in brackets.

==============  ========================  ========================  ========================
Clock           SS                        TT                        FF
==============  ========================  ========================  ========================
``clk``         193.0 to 276.0 ps         151.1 to 223.4 ps         129.0 to 196.9 ps
                (265.9 to 359.9)          (205.3 to 278.6)          (169.0 to 231.8)
``ring_clk``    89.5 to 107.6 ps          72.3 to 88.2 ps           63.1 to 77.6 ps
                (91.1 to 114.1)           (70.5 to 90.7)            (58.9 to 77.7)
==============  ========================  ========================  ========================
