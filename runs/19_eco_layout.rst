=============================================
Run 19: refetch-failure ECO, release 1.1
=============================================

Run 19 is the layout of release 1.1. It is release 1.0's routed and finished
database (run 18) with a functional ECO that fixes the refetch erratum
(Vallenar-LSU Design Review, section 5, E1). Release 1.0 dropped a passed
store whose refetch fill failed, after younger loads could have taken its
bytes. Release 1.1 keeps the entry, counts the failure and asks for the line
again (Vallenar-LSU Specification, section 6.1).

Test first
==========

The testbench's L2 can now fail chosen fills of a line while its other
fills succeed. Five cases drive the erratum, through a victim pick, through
a back-invalidate, for a shadow write, with the L2 failing every refetch
for a while, and with ``rst_n`` in mid-refetch. They run inside the
patched copy's ``faults`` run, since the bench keeps to twelve runs, and
each also runs alone by its name. ``make eco-bench-release`` runs them with
the patched testbench on release 1.0's RTL, where each must fail with a
failed check, and each does::

   as-expected  refetch_victim     expected fail got check failed
       cycle 1916: check failed: load pipe 0 id 178 va 0x1003310 pa 0x1001003310 size 3
       signed 0: got data 0x5c0543ea078b4c06 fault 0, expected data 0xa3fabc15f874b3f9 fault 0
   as-expected  refetch_binv       expected fail got check failed
       cycle 1424: check failed: load pipe 0 id 45 va 0x1003310 ... got data 0x5c0543ea078b4c06
   as-expected  refetch_shadow     expected fail got check failed
       cycle 1208: check failed: load pipe 0 id 86 va 0xc3c0507a0 ... got data 0x4152694141ef47a8
       fault 0, expected data 0x0000000000000000 fault 1
   as-expected  refetch_retry_all  expected fail got check failed
       cycle 3481: check failed: line 0x1001003300 not requested again within 2000 cycles of
       its failed fill 1, with a store that held it still queued
   as-expected  refetch_reset      expected fail got check failed
       cycle 3481: check failed: line 0x1001003300 not requested again within 2000 cycles ...

In the first three, load B returns the memory's word from before store S.
The last two fail on the bounded wait for the retry that release 1.1
requires, which is a liveness check, and the reset case fails for that
reason, not for anything about the reset. The pipeline model with fill
errors passes, and its copy with the release 1.0 rule breaks the check that
every store a load has seen reaches the cache (Vallenar-LSU Specification,
section 14).

ECO
===

The RTL patch (``eco/refetch_retry.patch``) adds one term to the store
queue. For entry ``i``, a fill error that would drop a passed entry that has
held its line sets it back to passed with its request cleared. At the
gates this is, for each of the 17 entries::

   retry           = bus_drop & refetch & (status == passed)
   status[1] next  = status[1] next | retry
   status[0] next  = status[0] next & !retry
   requested next  = requested next & !retry

``bus_drop`` is the next state of the entry's ``bus_dropped`` register,
which samples it under the same synchronous reset. The ECO script
(``flow/vallenar_lsu/eco.tcl``) reads release 1.0's finished database,
finds the four registers of each entry by their names, adds six gates an
entry (NOR2, NAND3, INV, OR2 and two AND2, LVT) at the entry's status
register, moves the three D pins onto them, legalizes only the new cells
with every other cell locked, and routes the 221 touched nets again by
incremental global and detailed routing. The cells lie in the store queue
(``doc/eco_cells_run19.png``).

The added gates sit after the fill line compare, which arrives late. After
the ECO route the flow read -23.2 ps of setup slack at four endpoints of
entry 2 (``u_sq.entry_requested[2]``, ``entry_status[5]`` and
``entry_status[4]``, and ``u_sq.miss_sa_line[37]``)::

   u_mb.fill_done_line[33]$_SDFF_PP0_/QN  517.9
   ... fill line compare ...              1094.0 v _228356_/Y (AND2x2_ASAP7_75t_L)
   eco_sq_retry_2_clear/Y                 1123.0 ^ (NAND3x1_ASAP7_75t_L)
   eco_sq_retry_2_requested/Y             1154.7 ^ (AND2x2_ASAP7_75t_L)
   data required 1131.5, slack -23.37 (VIOLATED)

The repair on the extracted routes that the route stage uses then swapped
five cells to SLVT (one ECO gate, ``eco_sq_retry_2_clear``, and four
released cells on the failing paths) and two pins, and routed 17 nets again, in
one round: setup +0.5 ps, hold +8.1 ps, no pin over its limit. The whole ECO
stage takes about a minute on 8 threads.

===========================  ==============  ==============
Flow figure                  Run 18          Run 19
===========================  ==============  ==============
Setup WNS, finished          +0.4 ps         +0.3 ps
Hold WNS, finished           +8.1 ps         +8.1 ps
Cells                        169,303         169,405
Cell area                    24,015.8 um2    24,025.2 um2
Utilization                  66.4%           66.4%
SLVT share                   16.1%           16.1%
Router violations            0               0
===========================  ==============  ==============

Equivalence
===========

eqcheck proves the ECO netlist, with scan held off and the scan outputs
taken off, equal to the synthesized patched copy (``make equivalence-eco``
in the ECO build, about a minute), and finds the difference at
``lp0_resp_valid`` in a copy with that output's buffer made an inverter
(exit 1). Proved against the same reference, release 1.0's netlist ends
without an answer at ``u_sq.entry_status[0]`` (exit 2), the first of the
registers that the patch changes. The sign-off command's own equivalence
check compares the ECO netlist with the same synthesized copy, and its
RTL check with the patched RTL.

Sign-off
========

The ECO has its own configuration, ``signoff/vallenar_lsu_eco.toml``, which
includes the same locked limits and bump model. Its ``[frozen]`` table
starts from release 1.0's finished DEF and keeps pins, pin order, outline,
clock tree and placement. Its goals bound the cells added (102, six gates
for each of 17 entries), the cells removed (0) and the nets rerouted (277).
The first whole run of it on the ECO build (build ``b1``, from release 1.0's
release build, with ``--record``) failed on two items, both mended before
the release run: the bench had 17 runs where the design check allows 12,
so the refetch cases were folded into the ``faults`` run, and the views of
release 1.1 were not yet committed. Every other check passed::

   PASS  frozen       5 of 5 items passed, 596 s
   PASS  lvs          7 of 7 items passed, 1277 s
   PASS  slack        36 of 36 items passed, 2076 s
   PASS  ir           2 of 2 items passed, 2935 s
   PASS  mutants      2 of 2 items passed, 5856 s
   PASS  goals        7 of 7 items passed
   frozen figures: cells_added 102, cells_removed 0, cells_resized 4,
   cells_moved 0, nets_rerouted 277

======================  ==========================  ==========================
Figure                  Release 1.0 (run 18)        Release 1.1 (run 19, b1)
======================  ==========================  ==========================
Setup WNS func, SS      +18.0 ps                    +13.1 ps
Setup WNS func, TT, FF  +151.6 ps, +205.3 ps        +151.0 ps, +205.2 ps
Setup WNS shift, SS     +498.9 ps                   +498.9 ps
Hold WNS, SS, TT, FF    +22.1, +13.2, +8.0 ps       +22.1, +13.2, +8.0 ps
Static drop VDD, VSS    1.92%, 1.69%                1.92%, 1.69%
Kit DRC, judged         0 in 226 windows            0 in 226 windows
Power at TT             150.2 mW                    150.2 mW
Worst slew, SS          0.297 ns                    0.297 ns
Mutants, all, control   93.3%, 95%                  96.7%, 100%
Coverage, lines         99.27%                      99.27%
======================  ==========================  ==========================

The worst setup path at SS is now ``u_sq.entry_status[16]`` to
``u_sq.miss_sa_line[37]``, whose register output carries one more load, an
ECO gate.

Release run
===========

A clean checkout of 3583df2 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``. It rebuilt release 1.0 with the same netlist, DEF,
LEF, Liberty and SDC files as release 1.0's own release run, and the GDS
that a merge without dates gives (``2a07e17e...``), applied the ECO with the
same DEF as build ``b1``, and ran the whole sign-off command on both
configurations side by side, two checks at a time each. Both runs passed
every check up to the last two, and the ECO run gave the same figures as
``b1``. After about 2.9 hours the machine's disk filled, while a CI run of
the next commit ran beside them, and the two longest checks of each run,
mutants and drc, stopped on it::

   ERROR drc          2 of 3 items passed, 10359 s
           error run: deck.drc stopped early: no output
   ERROR mutants      0 of 1 items passed, 10498 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))
   SIGNOFF FAIL vallenar_lsu_eco (not signed off): 29 passed; failed: mutants, drc

The release 1.0 run had the same two errors, and the command then failed to
write its report on the full disk, so it gave no verdict line. The own
checks that ``make signoff`` runs after the command failed on the full disk
as well. Old build folders were removed, and on the same two builds the
mutants and drc checks were run again (``signoff run ... --only
mutants,drc``, four checks at a time each), as were the own checks of each
build. Both mutants checks passed (29 of 30 caught, 96.7%, and 20 of 20 in control logic, 100%, with ``u_mb.fill_expected`` the one survivor), and both drc checks passed (no judged marker in 226 windows; 168,878 stock markers for release 1.0 and 168,921 for release 1.1, not judged). Every own check of both builds passed: the scan shift (16 chains, 25,190 flip-flops), the four-state reset check, the targets, the bank paths (``u_mbank7``, 6 cycles, 89.4 ps and 56.2 ps), the LEF checks, the Liberty checks (within 1.1 ps at SS and 0.5 ps at FF) and both equivalence proofs. Every check of the sign-off command has so passed on the release 1.1 build, but in two runs, so no run gave SIGNOFF PASS, and release 1.1 stays open until one whole run passes.


Own checks
==========

On the same ECO build every own check passed: the scan shift (16 chains,
25,190 flip-flops, 1,876 cycles), the four-state reset check on the patched
RTL, the targets, the bank paths (farthest macro ``u_mbank7``, 6 cycles,
lowest stages 89.4 ps request and 56.2 ps return, as in run 18), the LEF
check, the comparison of the LEF with release 1.0's (the same file, byte
for byte), the Liberty check (largest difference 0.5 ps at FF) and the
equivalence above. The LEF comparison failed a spoiled abstract with a
pin lost, one off its layer and two swapped, as it must.

Not run: the pipeline model at two ways or two slots with its liveness
pass, which runs past five minutes. The ``FAULT_BUS`` count can wrap at
store-queue depths of about 20 and more (E3), which no run covers, since
the release is built at 17.
