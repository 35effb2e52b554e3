================================================
Run 23: release 1.2 layout with the port fixes
================================================

Run 23 lays out the root design once more, with the six port fixes of the
RTL (Vallenar-LSU Design Review, section 7), the outline held by the flow's
settings and the SLVT clock tree that the specification now states. Two
flow changes came from the layouts on the way: the SRAM stacks at the read
data pins (23a) and the spread of the SRAM clock taps (23). The layout
tool ran on eight threads, and every figure is a flow figure at SS from the
finished database unless a check is named.

Router violations
=================

On layout 22g the 33 router violations lay on M6 within 3 um of the read
data pin edges of ``u_dbank4.u_hi.u_macro`` and ``u_dbank4.u_lo.u_macro``
at the die's south edge. The router's own diagnosis named wires over
``u_dbank4.u_hi.u_macro``. The shorts stood between the pin edge and the
column of the SRAM's own supply stacks 2.25 um inside it (1.03 um inside
``u_dbank4.u_lo``), and a column of rail stacks stood 1.5 um outside the
edge, which the rule that keeps the end stacks of each rail piece holds.
Three more calls of the router on the finished wires left 33.

The power grid stage now removes the SRAM stacks within 2.5 um of an SRAM's
pin edge over the 14 um of its read data pins, 407 stacks in all, and every
SRAM keeps the rest. Layout 23a, main's RTL of commit 8b2da59 with that
change alone, routed with no violation.

Static drop at the SRAM clock taps
==================================

The sign-off command's drop check on 23a failed VSS::

   FAIL  ir           1 of 2 items passed, 2098 s
         fail drop/VSS: 3.3417 % (at most 3), 23.4 mV at sram_clock_tap_536713 (93.771, 96.12)

The worst pins were seven SRAM clock taps within 2 um at the west end of a
rail piece beside ``u_dbank0.u_hi``. The tree stage placed each SRAM's tap
on the tree buffer whose net it takes, several SRAMs took the same early
net, and each tap drives an ungated wire to its SRAM in every cycle. On the
first layout of the port fixes (23b), eleven BUFx12 taps stood within 5 um.
Each tap now stands 30% of the way from its tree buffer towards its SRAM
(``flow(sram_clock_tap_share)``), and on layout 23 no 5 um square holds
more than two.

Port fixes
==========

The six faults of the Vallenar-LSU Design Review, section 7, were mended in
the RTL, and each has a run of the top-level testbench in
``tb/vallenar_lsu_tb_ports.svh``. The table gives each run's first failure
on the RTL of commit 7c09883 (``RTL_DIR`` of ``tools/bench_poppy.sh`` on a
copy of its ``rtl/``) and its result on the RTL of layout 23, both in the
simulator on commit 079f4c9.

==================  ============================================================  ======
Run                 First failure on 7c09883                                      Run 23
==================  ============================================================  ======
``meta_alias``      load pipe 1 va 0x10006f61aa60: got fault 0 and the data,      pass
                    expected fault 1 and data 0
``binv_request``    L2 request for line 0x10f0068100 presented at cycle 5806,     pass
                    after its back-invalidate was accepted at cycle 5803
``request_bound``   load pipe 0 id 99 waits for its line behind 31 requests       pass
                    for other lines
``alias_drop``      write-back (kind 0) of line 0xff89f79580 carries data of      pass
                    no newer program-order state
``bank_fairness``   the store's line not requested within 100 cycles while        pass
                    lp0 loads the lock word in every cycle
``quiesce_drain``   commit switched at cycle 1489 while a load accepted one       pass
                    cycle before the readies fell had not returned
==================  ============================================================  ======

The back-invalidate run kept failing on one case after the first mend: a
request loaded onto the pins at the edge at which the back-invalidate of its
line was accepted. The inputs reach logic only through their flip-flops
(Specification, section 5.4), so the block cannot see that acceptance at
that edge, and a staging register only moved the race a cycle later. A new
request is now loaded onto the pins only at an edge at which
``l2_binv_ready`` was low, and ready falls for that one cycle at most every
other cycle while requests wait. The testbench's check of a low ready
excuses that cycle only when a new request follows at its edge, and the
``quiesce_drain`` run judges the switch cycle the same way.

The sign-off bench takes twelve runs at most, so the port runs are a second
bench of the configuration (``[[extra_bench]]``), which the coverage and
mutant checks run. ``make bench-ports`` runs them in CI.

Layouts
=======

The table gives the flow's figures of each layout on the way, from the
finished database at SS unless another stage is named.

====  ===================================================  ========  ========  ==========  ==========
Run   Layout                                               Setup     Hold      Hold cells  Router
                                                                                           violations
====  ===================================================  ========  ========  ==========  ==========
22g   release 1.2 before the port fixes (6bad241)          +7.7 ps   +10.1 ps  1,154       33
23a   22g's RTL with the SRAM stacks removed (72b721f)     +14.3 ps  +5.7 ps   1,321       0
23b   the port fixes before the ready rule (bb93223)       +16.9 ps  +10.1 ps  1,959       0
23c   the port fixes (21786fa), routed                     +17.1 ps  +10.1 ps  1,270       0
23    23c with the SRAM clock taps spread (f324a9d)        +3.4 ps   +10.1 ps  1,087       0
====  ===================================================  ========  ========  ==========  ==========

The sign-off command's parasitics, slack, electrical, power and drop
checks on 23a passed but for the drop on VSS, with setup at +29.2 ps and
hold at +3.7 ps, and the slew miss of 22g (``_197723_/B1``) was gone.

Sign-off of layout 23
=====================

One whole ``make signoff SIGNOFF_ARGS=--record`` ran on layout 23 in main's
build at commit 0a8d73e, whose stages had been built at f324a9d and whose
views had been committed from that build (views/1.2/). It rebuilt release
1.1's layout in the release tree for the frozen check, found the root's
stages and views up to date, and ran the sign-off command on four checks at
a time from 04:55 to 07:24 UTC (8,800 s), then the project's own checks::

   PASS  frozen       3 of 3 items passed, 809 s
   PASS  electrical   13 of 13 items passed, 3068 s
   PASS  slack        36 of 36 items passed, 3095 s
   PASS  ir           2 of 2 items passed, 3968 s
   PASS  clocks       16 of 16 items passed, 6564 s
   PASS  routing      6 of 6 items passed, 7625 s
   PASS  drc          3 of 3 items passed, 8780 s
   PASS  mutants      2 of 2 items passed, 8800 s
   SIGNOFF PASS vallenar_lsu: 30 passed; not applicable: antenna, levels, faults, record

The bank-path report gives every macro 6 cycles from pin to pin, and 7 for
the store pipe's two tag copies, within the bound of 7, with every stage
positive at SS::

   Farthest macro u_mbank7.u_ram.u_macro, 581 um from the load pipe pins: lowest request stage 124.9 ps, lowest return stage 92.5 ps, 6 cycles from pin to pin, bound 7.
   Its clock gate u_mbank7.u_ram.u_gate.u_icg has 344.7 ps of setup slack at its enable.
   30 of 30 macros are clocked through a gate.
   BANK PATHS PASS

The project's own checks that ``make signoff`` runs after the command all
passed: the views, the scan shift (16 chains, 25,246 flip-flops, 1,872
cycles), the four-state reset check, the targets (clock tree cells all
SLVT, SLVT share 15.1% of 163,506 cells), the bank paths,
``check-lef`` and ``check-lef-release`` (the LEF abstract is release 1.0's
file), ``check-liberty`` (every figure within 1.0 ps at SS and 0.5 ps at
FF) and ``equivalence-release``, in which the handed-over netlist, with its
2,100 clock gate copies folded, was proved equal to the RTL. The whole
``make signoff`` took 187.3 minutes. The sampler's peaks, with a CI run and
a mutant check beside it, were 38.4 GB of the machine's memory, 24.5 GB for
the command's own process, no swap and 13.9 GB of disk growth.

The record check wrote 21 figures to runs/signoff.csv and compared none,
as ``--record`` does. The run was not a release run (``--release``), and
it did not start from a clean checkout or an empty build folder.

=====================================  ==========================  ================
Figure                                 Run 23                      Release 1.1
=====================================  ==========================  ================
Setup slack, func, at SS, TT and FF    +22.6, +137.0, +184.6 ps    +13.1, +151.0,
                                                                   +205.2 ps
Setup slack, shift, at SS              +507.8 ps                   +498.9 ps
Hold slack at SS, TT and FF            +11.8, +9.0, +2.9 ps        +22.1, +13.2,
                                                                   +8.0 ps
Power at TT on the workload            76.8 mW (SRAMs 40.4 mW,     150.2 mW
                                       clock 16.3 mW)
Static drop, worst rail                1.48% (10.4 mV)             1.92%
Clock slew, clock skew, port skew      41.7, 43.1, 27.2 ps         -
Kit DRC, judged markers                0 in 226 windows            0 in 226 windows
Router violations                      0                           0
Coverage, lines and branches           99.26%, 98.63%              99.27%, 98.82%
Mutants caught, all and control        93.3%, 100%                 96.7%, 100%
Synthesized cells, placed cells        138,240, 163,506            136,604, 169,405
Utilization                            66.3%                       66.4%
=====================================  ==========================  ================

The mutant check of this run left two survivors: ``u_mb.fill_expected``,
listed since release 1.0, and one compare of ``u_sq.position_blocked``,
through which a younger store or shadow write could drain ahead of a load
that lost its bank and waits in a slot. The port run ``younger_hold``
catches it: it passes on the RTL and fails on the mutated copy. With it,
``signoff --only coverage,mutants`` on commit 4ff6679 passed with 29 of 30
mutants caught (96.7%) and 20 of 20 in control logic, the coverage
unchanged, and ``u_mb.fill_expected`` the one survivor.

Not checked
===========

* The protocol model of the link (``protocol/link.m``) does not state the
  back-invalidate rule of fault 2: its miss waits only while its line is in
  a write-back line, and its L2 grants only an idle line, so it never shows
  the fault. It was not changed or run again.
* The testbench's check of a low ``l2_binv_ready`` was seen to fail on three
  altered copies of the RTL, each time for a low ready that no new request
  followed. Its branch for two such low cycles in a row has not been seen
  to fail.
* The run ``quiesce_drain`` covers commits and both flushes, not the apply
  that follows a ring reset.
* Part 3 of the run ``younger_hold`` forms its combined run by fill timing
  tuned to the present pipeline, and nothing at the ports confirms the
  position it reached.
* The sign-off bench and gatesim checks do not run the seven port runs
  (signoff/pending, ``port_runs_bench_limit``), and no check runs them on
  the netlists.
* Run 23's whole sign-off run was made in main's build, not from a clean
  checkout with ``--release``.
