=========================================================
Run 12: placement closed, the frozen RTL to GDS and sign-off
=========================================================

Placed timing in the CI build of commit 0d33f3e missed its bar of -42 ps
(-81.0 ps, TNS -21,415 ps). This run shortened the paths in the RTL, changed
two repair settings, froze the RTL, and took the frozen RTL to GDS and
through the whole sign-off. Every layout run used eight threads.

Placement
=========

The worst placed paths were of three kinds. The store queue's drain,
miss-request and forward picks waited on two distances from the head modulo
2 x 17, with adders on the way (193 endpoints, -60.3 ps). The write-back
credit pin fed a counter in the middle of the die (-73.0 ps once the rest
was repaired). Repair left most of the total on long wires that it could
have closed. The store queue now finds a live mark from the queued entries
and their laps, compares the head's lap bit for the oldest-first picks and
retires through a one-hot copy of the head; the write-back credit is
registered at the pin (commit d95ab33). Repair keeps the port budgets as
fixed times and closes the reachable ends (commit 52d8fdb).

The placement trials below each started from the same floorplan of their
netlist. Only the last two rows are whole builds.

==============================================  =========  ===========
Trial                                           Setup WNS  Setup TNS
==============================================  =========  ===========
CI build of 0d33f3e, stock repair               -81.0 ps   -21,415 ps
same netlist, fixed port budgets, close reach   -73.0 ps   -1,650 ps
same, and high repair effort                    -43.7 ps   -1,013 ps
store-queue change, stock repair                -40.7 ps   -10,982 ps
store-queue change, fixed ports, close reach    -39.5 ps   -311 ps
d95ab33 with 52d8fdb (whole build)              +5.6 ps    0
362db81, frozen (whole build)                   -34.7 ps   -664 ps
==============================================  =========  ===========

High effort took about 11 minutes, against about 2 for the stock repair,
and was not kept. In the build of the
frozen RTL, the worst placed paths run from the L2 request ready pin into
the request registers, whose load enable it drives.

Clock tree and route
====================

After the tree of the d95ab33 build, the worst path ran from the fill valid
pin into the enable of a fill beat buffer's clock gate (-127.4 ps), because
the gate's clock leads its registers by about 170 ps. The gate is now
enabled from registers alone (commit 11d4938). The forwarding fault of run
11 was fixed in dcfb8c9, and the RTL was frozen at 362db81.

==========  ===============  ===============  ================
Stage       d95ab33 WNS/TNS  362db81 WNS/TNS  362db81 hold WNS
==========  ===============  ===============  ================
place       +5.6 / 0         -34.7 / -664     -39.1
cts         -127.4 / -46.3k  -179.8 / -42.3k  -0.4
global      -248.1 / -265k   -755.2 / -537k   -36.4
route       -149.3 / -53.2k  -395.4 / -365k   -2.7
finish      -109.3 / -29.0k  -276.3 / -223k   -4.2
==========  ===============  ===============  ================

The slacks are the flow's, in ps at SS, with its crosstalk estimate. The
frozen RTL's build lost 500 ps more at global route than the earlier one:
its worst paths there carry wires of 150 to 400 ps on the north-west pipe
inputs and the ``c1`` to tag-lookup paths, where global routing crowded a
column of edges near x = 268 um. This was not corrected in this run. The
finished database of the frozen RTL has 195,257 cells, 68.4% utilization,
23,373 hold cells and 26.5% SLVT; the flow's own report gives a clock insertion of 357 to 461 ps after
the pin and 25.6 ps of skew at the port registers.

The SLVT share of the d95ab33 build reached 35.8% after routing, over the
limit of 28%; the frozen RTL's build stayed at 26.5%. Closing reachable ends
spends SLVT, so the share needs watching in each run.

Function
========

On the frozen RTL the testbench passed 12 of 12 runs, coverage reached
99.211% of lines (2,515 of 2,535) and 98.805% of branches (827 of 837), and
the mutants check passed with 27 of 30 and 16 of 20 in control logic (90%
and 80%), in 843 s on four cores. The uncovered lines are arbitration arms
of the bank arbiter that the workload never reaches together, the miss
buffers' drain-seen captures and one default case arm. The same seven
mutants survived as in run 10, each a weakness of the testbench:

* ``u_sq.replay_pa`` bit 0 stuck at 0 in the recheck pick,
* ``u_sq.position_blocked``: the not-older term stuck at 0 beside a stale
  mark,
* ``u_mb.victim_rotate[2]`` stuck at 1,
* ``u_mb.bank_owner_wb``: its hold term stuck at 1,
* ``u_mb.drop_pending``: the copy-state compare stuck at 0,
* ``u_mb.slot_delay`` bit 0 stuck at 0 in its count-down,
* ``u_mb.done_data``: the slot's entry compare stuck at 1.

Whole sign-off
==============

``make signoff`` ran the sign-off command on the finished layout of the
frozen RTL, on four cores, then the project's own checks. The command's
verdict lines::

   PASS  lock, size, placement, design, structure, grid, equiv, coverage,
         crossings, bench, rtl, power, macros, parasitics, corners, lvs,
         gatesim, exceptions, clocks, constrained, sdc, routing, mutants,
         goals
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst hold195440/A 0.3454 ns
         (at most 0.32), load_slew290232/A 0.3451 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.09919 ns (at least 0), l2_binv_valid to
         u_mb.binv_addr[33]; 203 of 57268 endpoints miss, by 4.861 ns in all
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 5.3083 % (at most 3), 37.2 mV at sram_clock_tap_195850
         fail drop/VSS: 4.7497 % (at most 3), 33.2 mV at u_dbank3.u_lo.u_macro
   FAIL  drc          3 of 5 items passed
         fail rule/M5.W.3: 7926 of 'M5 horizontal width may not be an even
         integer multiple of its minimum width'
         fail rule/M9.W.5: 57 of 'Max. width of M9 : 2000nm'
         note: the deck ran on 226 of the die's 1128 windows
         note: 192620 markers lie in 17 rules that stock blocks break too,
         and are not judged
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for vallenar_lsu
   SIGNOFF FAIL vallenar_lsu (not signed off): 24 passed; failed: ir, drc,
   slack, electrical, record; not applicable: frozen, antenna, rebuilt,
   levels, faults

The run took 7,463 s of the command's own clock, and the design rule check
about an hour of it. Power on the testbench's workload is 253.0 mW at TT,
221.3 mW of it in the 30 macros and 4.7 mW leakage; the command notes that
the macros' power is only what Liberty and the configuration state, so power
and drop are estimates. The routed wire is 2.59 m long on M2 to
M7, with 2.86 million vias.

The timing check gave these slacks, from its own reports.

=======  ======  ============  ==========  ===========
Mode     Corner  Setup WNS     Setup TNS   Hold WNS
=======  ======  ============  ==========  ===========
func     SS      -99.2 ps      -4,861 ps   +20.5 ps
func     FF      +110.0 ps     0           +6.7 ps
shift    SS      +539.8 ps     0           +20.5 ps
shift    FF      +679.9 ps     0           +6.7 ps
=======  ======  ============  ==========  ===========

Hold is met in both modes at both corners. The flow read -276.3 ps on the
same layout, 177 ps worse than the command. Every setup miss at sign-off
starts at an input pin; no path between registers misses.

================  ==========  =========  ======================
From              To          Endpoints  Worst
================  ==========  =========  ======================
l2_binv_valid     u_mb        26         -99.2 ps
l2_fill_data      u_mb        134        -39.7 ps
l2_fill_valid/id  u_mb        13         -38.4 ps
l2_wb_credit      u_mb        1          -29.4 ps
l2_req_ready      u_mb        11         -27.4 ps
sp_req_size/va    u_front_sp  6          -26.7 ps
other pipe pins   fronts      3          -19.7 ps
other L2 pins     u_mb        9          -19.3 ps
================  ==========  =========  ======================

The L2 pins leave 383 ps of the cycle and the pipe pins 503 ps, and the
registers behind them stand up to 200 um away, so the next runs hold the
first register of each pin close to it.
Three nets exceed the 0.32 ns slew limit by up to 25 ps, all long wires
that repair buffered on the global routes. The drop peaks at the macros' pin
edges and at an SRAM clock tap beside a tag macro.

Own checks
==========

On the finished layout of the frozen RTL the scan shift simulation passed
(``SCAN SHIFT PASS: 16 chains, 24585 flip-flops, 1841 cycles``), the
four-state reset check passed (``XCHECK PASS``), the bank-path report found
six cycles to every bank with positive slack (``BANK PATHS PASS``; excerpt
in the integration notes, section 7.1) and the targets script passed
(``TARGETS PASS``): 61.8% at the floorplan, 26.5% SLVT, the clock tree all
LVT, flip-flops 3,807 LVT, 17,750 RVT and 3,028 SLVT, 23,373 hold cells of
1,941 um2. The script measured the clock at the registers 232 to 291 ps
after the pin at SS (skew 58.8 ps), the macros 28.1 ps ahead of the
registers on average at SS and 17.3 ps at FF, and at most 45.3 ps of slew
at any clock tree pin; the SDC sets no clock slew limit.
