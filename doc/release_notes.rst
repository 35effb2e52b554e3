=============================
Vallenar-LSU Release Notes
=============================

1 Release 1.1
=============

Release 1.1 fixes the refetch erratum of release 1.0 (Vallenar-LSU Design
Review, section 5, E1) as a functional ECO on release 1.0's routed and
finished layout, run 19. Its RTL, testbench and model are the project's
root design, and the layout change is the ECO script
``flow/vallenar_lsu/eco.tcl`` on release 1.0's database. Release 1.0's
sources are derived from the root by taking ``eco/refetch_retry.patch``
back, and are checked file for file against a list of their sums, so
release 1.0 stays buildable from the same commit. One ``make signoff``
rebuilds release 1.0 from a clean checkout, applies the ECO, and runs the
whole sign-off command on both configurations, one after the other at four
checks each, with the project's own checks of both builds after them.
Release 1.1 is signed off by that run, run 20.

=========================  =====================================================
Field                      Value
=========================  =====================================================
Layout                     run 19 (runs/19_eco_layout.rst), the ECO on the
                           layout of run 18; first built at commit 3583df2
Release run                run 20 (runs/20_release_run.rst): a clean checkout
                           of commit 466ee21, with the root design of release
                           1.1, an empty build folder and no swap,
                           ``make signoff SIGNOFF_ARGS=--release``, one run,
                           4 hours 56 minutes
ECO configuration          SIGNOFF PASS vallenar_lsu_eco: 31 passed; not
                           applicable: antenna, levels, faults
Release 1.0 configuration  SIGNOFF PASS vallenar_lsu: 30 passed; not
                           applicable: frozen, antenna, levels, faults
Project checks, ECO        all pass: views, scan shift, four-state reset
                           check, targets, bank paths, LEF, LEF against
                           release 1.0, Liberty, equivalence of the ECO
                           netlist
Project checks, 1.0        all pass: views, scan shift, four-state reset
                           check, targets, bank paths, LEF, Liberty,
                           equivalence of the released netlist
Views                      every view equal to the checksums below for release
                           1.1 and in section 2.2 for release 1.0
=========================  =====================================================

The release run of commit 3583df2, recorded with run 19, had stopped on a
full disk in its mutants and drc checks, and those checks passed only when
run again. Run 20 is the one whole run that signs release 1.1 off.

1.1 ECO figures
---------------

The sign-off command's frozen check compares the ECO layout with release
1.0's finished DEF and keeps pins, pin order, outline, clock tree and
placement. Its figures and the goals that bound them are below.

=================  ==========  ======================================
Figure             Run 20      Bound
=================  ==========  ======================================
``cells_added``    102         at most 102, six gates for each of the
                               17 store-queue entries
``cells_removed``  0           0, the patch removes nothing
``cells_resized``  4           none, repair on the routes
``cells_moved``    0           none, placement kept
``nets_rerouted``  277         at most 277, the 221 nets that the
                               patch connects and those of the repair
=================  ==========  ======================================

The main figures of release 1.1 against release 1.0 are below, both from
run 20. They equal those of the release runs of 25fb63f and 3583df2, except
the mutant figures of release 1.0, which were 93.3% and 95% with the
testbench of 25fb63f and are 96.7% and 100% with the tests added since.

=====================================  ====================  ====================
Figure                                 Release 1.0           Release 1.1
=====================================  ====================  ====================
Setup slack at SS, func                +18.0 ps              +13.1 ps
Setup slack at FF, func                +205.3 ps             +205.2 ps
Hold slack at SS                       +22.1 ps              +22.1 ps
Hold slack at FF                       +8.0 ps               +8.0 ps
Static drop, VDD and VSS               1.92%, 1.69%          1.92%, 1.69%
Kit DRC, judged markers                0 in 226 windows      0 in 226 windows
Power at TT (workload, estimate)       150.2 mW              150.2 mW
Mutants caught, all and control        96.7%, 100%           96.7%, 100%
Coverage, lines and branches           99.27%, 98.82%        99.27%, 98.82%
Cells, finished (flow)                 169,303               169,405
=====================================  ====================  ====================

1.2 Views of release 1.1
------------------------

An integrator takes the GDS, the netlist, the Liberty models, the SPEF and
the SDC of release 1.1 again. The LEF abstract is the same file as release
1.0's, and the pins, their order and the outline are unchanged (Vallenar-LSU
Integration Notes, section 9). The small views are committed in views/1.1/.
The checksums below are printed by ``make checksums`` in the ECO build of
run 20, and equal those of the first build of release 1.1 at 3583df2.

==========================  ===================================================================
View                        SHA-256
==========================  ===================================================================
GDS                         ``f0ab2fc81073561bbecaa5bb66cf3d46087c36f8cefe7e92a4d25e94ff59e9db``
Netlist, scan inserted      ``4413121eaeb3019dce934412b4cf7e19f471a025ad675c3870f980e8d0ef3f50``
LEF abstract                ``4165454ead652b8bbe5b70c958d3a6c6eec441a8d7a8f93054c6c081f3c330b7``
Liberty, SS                 ``3b032c77e0dd7636b0d018979596321c75fb380bcefa5fda7b93fe500a5ee5ea``
Liberty, TT                 ``a6a7202c5926abdc0e0aaeddc0a2511c5becc604696581af47db5207794e725f``
Liberty, FF                 ``22b3feb8f11b74394b33e83483ecfdb2673aafef69b11ad028bde88704a3492e``
SDC, func                   ``86bdb7f6309e82eb0849634e0600fde4c865171dbac9487c710432bb6fe879cb``
SDC, shift                  ``edd24c46f2c0c3a1b91f7fd1fd42d352f5c196cfec2394990fab9c9b6aad6ab2``
==========================  ===================================================================

1.3 Open in release 1.1
-----------------------

* The mutant ``u_mb.fill_expected`` stuck at 1 survives the sign-off
  mutant check, since the L2 sends a fill beat only while a fill is
  outstanding. The miss-buffer unit testbench checks when its clock gate may
  open and fails on it.
* The ``FAULT_BUS`` count of failed refetches can wrap at store-queue depths
  of 18 and more (E3). The release is built at 17, where it cannot. The
  store-queue unit testbench ``lsu_store_queue_wrap_tb`` loses 32 of 408
  counts at depth 18 and fails, and passes at 17. The RTL fix belongs to
  the next layout.
* The cell count against the plan and the throughput runs at depths below
  17, as in release 1.0.
* The six errata of section 3, which release 1.0 has too.

2 Release 1.0
=============

Release 1.0 is the layout of run 18, built from one commit. The release run
built it from a clean checkout of that commit with an empty build folder and
ran ``make signoff SIGNOFF_ARGS=--release``, which builds every stage to the
GDS and the views, runs the whole sign-off command with its release bars on
four cores, and then runs the project's own checks.

=========================  =====================================================
Field                      Value
=========================  =====================================================
Commit                     25fb63f
Store-queue depth          ``SQ_DEPTH`` 17
Run                        run 18 (runs/18_release_layout.rst)
Sign-off verdict           SIGNOFF PASS with the release bars, 30 checks
                           passed (frozen, antenna, levels and faults with
                           nothing to judge); the release run took 143
                           minutes
Project checks             views, scan shift, four-state reset check,
                           targets, bank paths, LEF, Liberty models and
                           equivalence of the released netlist: all pass
=========================  =====================================================

2.1 Main figures
----------------

Every figure below comes from the release run, except the flow figures,
which come from the layout flow's own timer on the same build.

=====================================  ======================  ==============
Figure                                 Run 18                  Target
=====================================  ======================  ==============
Setup slack at SS, func (sign-off)     +18.0 ps                0
Setup slack at TT and FF, func         +151.6 ps, +205.3 ps    0
Setup slack at SS, shift               +498.9 ps               0
Hold slack at SS, TT and FF            +22.1, +13.2, +8.0 ps   0
Total negative slack                   0                       0
Slew, capacitance                      no pin over its limit   limits
Static drop, VDD and VSS               1.92%, 1.69%            at most 3%
Power at TT (workload, estimate)       150.2 mW                -
Kit DRC, judged markers                0 in 226 windows        0
Load hit latency (testbench)           6 cycles                at most 7
Hit accesses a cycle (testbench)       3.00                    3.00
Coverage, lines and branches           99.27%, 98.82%          90%
Mutants caught, all and control        93.3%, 95%              85%, 70%
Farthest macro (bank paths)            ``u_mbank7``, 6         at most 7
                                       cycles, lowest stages   cycles
                                       89.4 and 56.2 ps
Setup and hold in the flow             +0.4 ps, +8.1 ps        0
Cells, finished (flow)                 169,303                 -
Utilization, finished (flow)           66.4%                   -
Hold cells (flow)                      8,105                   -
SLVT share (flow)                      16.1%                   at most 28%
Router violations                      0                       0
Outline                                462.24 x 231.12 um      2:1
=====================================  ======================  ==============

2.2 Views
---------

The views are built by make from the final layout. The checksums below are
printed by ``make checksums`` on the build of the release run. The LEF,
Liberty and SDC files equal those committed at 25fb63f, which the sign-off
command's rebuilt check compares. The SPEF files are the sign-off command's
own extraction, one a corner, in ``build/vallenar_lsu/signoff-parasitics``.

A later clean-checkout rebuild of release 1.0 gave the same netlist, LEF,
Liberty and SDC files, and a GDS with another checksum (``c29c5ae3...``),
because the GDS merge of release 1.0 wrote the date and time of the merge
into the library and cell records of the file, so every merge gave another
file. The layout in it was the same. Since commit d8f8226 the merge writes
no dates, and a rebuild of release 1.0's DEF now always gives the GDS
``2a07e17eecf7c2bba55d4cbaf3598592ebb8982efcd9b07178338df978b1463f``. The
checksum in the table is that of the file handed over with release 1.0.
Run 20 rebuilt release 1.0 from the sources derived from the root design
and gave this GDS and the netlist, LEF, Liberty and SDC files of the table.

==========================  ===================================================================
View                        SHA-256
==========================  ===================================================================
GDS                         ``0d11b0e1030d084cc85441a52537e12806e1d5f451e21b9e4b9de090240aebec``
Netlist, scan inserted      ``2b7bab3d4352a974f1f64d3d7a5ee294f1569875fb8fb80bd51d44f502f5f798``
LEF abstract                ``4165454ead652b8bbe5b70c958d3a6c6eec441a8d7a8f93054c6c081f3c330b7``
Liberty, SS                 ``74dbc6b82e0ec2dac889132314374181fdc7531bbd7659dea7d8cb37828f2a46``
Liberty, TT                 ``2fc10fa09ab6a7aecc83cd81a55e771e87c95f544fc8161a88ecff015781e341``
Liberty, FF                 ``3224ad99be990448f4069d3dc0366bb9db4c89b46ccff1419473d8963ee7230b``
SDC, func                   ``e11af3bbe888435636f6442cbddb3e0a7f35cb807ebd01d03eb9d1f763aed0b2``
SDC, shift                  ``1adfad3026e482ac9480a80c9e62f0c853a78d78f788a87ed9174e24774b182d``
==========================  ===================================================================

The project's own checks of the views on the release run are given below.

===========================  ====================================================
Check                        Result
===========================  ====================================================
``check-lef``                pass, 1,282 pins on their edges and layers, north
                             pins in the interface order
``check-liberty``            pass: 2,516 figures a corner, every one within
                             1.1 ps at SS and 0.5 ps at FF
``scan-shift``               pass, 16 chains, 25,190 flip-flops, 1,876 cycles
``bank-paths``               pass: 6 cycles on every macro, every stage
                             positive at SS
``equivalence-release``      pass, equivalent with ``scan_en`` held at 0
``xcheck``, ``targets``      pass
===========================  ====================================================

Each check was also run on a spoiled copy and failed as it must: the
equivalence proof of run 18's released netlist with ``lp0_resp_valid``
inverted found the difference at that port (exit 1), the Liberty, LEF and
bank-path checks failed their spoiled copies on run 16, and the scan shift
its spoiled netlist on run 17. The Liberty figures of paths through an
SRAM are estimates, because the SRAM has a typical view only. No port of
this block has such a path.

2.3 Closed
----------

The specification, the interface and the protocol models; the RTL with its
testbench, coverage and mutants, including the three faults of the miss
buffers found after run 17; the floorplan, clock trees and route to GDS
without router violations; the whole sign-off command with its release
bars; the recorded figures; the hand-off views with their own checks; the
bank paths, with every stage of every macro positive at SS in 6 cycles; the
scan chains.

2.4 Open
--------

Each open item stands in signoff/pending with its figure. None of them is
judged by the sign-off command.

* The synthesized cell count, 136,931, against the 85,000 cells first
  planned. The planned size is corrected in the Vallenar-LSU Specification,
  section 3.4.
* At store-queue depths 8 and 10 the throughput runs ``workload`` and
  ``conflicts`` miss their figures, because the specification needs 17
  entries for them. Every run passes at 16 to 40.
* A passed store that held its line, forwarded to younger loads and then
  lost the line is dropped if its refetch fill fails. Release 1.1 fixes
  this erratum, and the refetch cases of its testbench fail on release
  1.0's RTL.
* Three mutants survive: ``u_sq.entry_pending`` (one term stuck at 0 for
  entry 7), ``u_mb.fill_expected`` (no legal stimulus tells it apart) and
  ``u_mb.bank_owner_wb`` (a repeated read of an unchanged row, which can
  only delay a load by a cycle).
* The six errata of section 3.

3 Errata of releases 1.0 and 1.1
================================

Releases 1.0 and 1.1 have the six errata below, which their layouts keep.
Each breaks a rule of the Vallenar-LSU Specification (Spec) or of the
Vallenar-LSU Interface Specification (Interface) with input that those
documents allow. The root design mends each at its cause for release 1.2,
and each has a run of the top-level testbench, named in the table, that
fails on the RTL of releases 1.0 and 1.1 and passes on the root design's.

===  =================================  =================================  =====================
No.  Erratum                            Rule broken                        Testbench run
===  =================================  =================================  =====================
1    A data or metadata miss leaves     Spec 8.4, the drop of the clean    ``meta_alias``
     the clean metadata line of         lines of other asid values at a
     another asid with the same         miss; Interface 5.1, one copy of
     physical line in the cache, so     a physical line in either cache;
     a check after a switch back to     Interface 4.7, the metadata byte
     that asid reads a stale byte       that a load is checked against
2    A miss presents its request for    Spec 7.1 and Interface 8, a miss   ``binv_request``,
     a line whose back-invalidate       to a line in a back-invalidate     ``binv_victim_wait``,
     has been accepted and not yet      answer waits for the credit of     ``binv_load_edge``
     answered                           its last beat
3    With an L2 that holds few          Interface 4.1, every accepted      ``request_bound``
     requests, a miss entry can wait    load returns; Spec 7.3, the
     without bound while lower          bound on requests sent ahead of
     entries are sent again             a load's own
4    A fill can land in the way of a    Spec 8.4, a copy in the other      ``alias_drop``
     dirty copy that a miss of the      cache is written back before the
     other cache is dropping, and the   line is requested; Interface 5.3,
     write-back then carries the        a write-back carries its line
     fill's bytes
5    A pipe request that loses its      Interface 4.1, every accepted      ``bank_fairness``
     bank can lose it while another     load returns and no store-pipe
     pipe keeps reading another row,    operation is dropped; Interface
     so a replay or a store's check     8, the order of the pipes at a
     can wait without bound             bank
6    A commit or flush can switch       Interface 6.3, accepted loads      ``quiesce_drain``
     while a load accepted one or two   complete under the old values
     cycles before the readies fell     before the switch
     is outstanding
===  =================================  =================================  =====================

4 Release 1.2
=============

Release 1.2 is a new layout of the root design, run 23, built from commit
f324a9d's flow inputs. It gates each SRAM's clock on its own chip enable,
passes every ``FAULT_BUS`` count of a cycle at once, and mends the six
errata of section 3. Its pins, their order and the outline are those of
release 1.1. Release 1.2 is signed off by its release run, run 24, which
rebuilt run 23's GDS and netlist byte for byte.

=========================  =====================================================
Field                      Value
=========================  =====================================================
Layout                     run 23 (runs/23_release_1.2_port_fixes.rst)
Release run                run 24 (runs/24_release_1.2_release_run.rst): a
                           clean clone of commit 73c9daa, an empty build
                           folder, no swap, ``make signoff
                           SIGNOFF_ARGS=--release``, one run, 3 hours 51
                           minutes
Configuration              SIGNOFF PASS vallenar_lsu: 31 passed; not
                           applicable: antenna, levels, faults
Project checks             all pass: views, scan shift, four-state reset
                           check, targets, bank paths, LEF, LEF against
                           release 1.0, Liberty, equivalence of the released
                           netlist
Views                      the checksums below
=========================  =====================================================

4.1 Main figures
----------------

The figures of run 24 against release 1.1 (run 20) and the targets of
release 1.2.

=====================================  ====================  ====================  ====================
Figure                                 Target                Release 1.1           Release 1.2
=====================================  ====================  ====================  ====================
Setup slack at SS, func                at least +13.1 ps     +13.1 ps              +22.6 ps
Setup slack at FF, func                at least +13.1 ps     +205.2 ps             +184.6 ps
Hold slack at SS, TT, FF               at least 0            +22.1, +13.2, +8.0    +11.8, +9.0, +2.9
                                                             ps                    ps
Power at TT (workload, estimate)       at most 125.0 mW      150.2 mW              76.8 mW
Static drop, worst rail                at most 3%            1.92%                 1.48%
``clk`` latest register, SS            at most 341.8 ps      427.3 ps              340.7 ps
``clk`` register spread, SS            at most 35.3 ps       53.0 ps               48.8 ps, missed
Hold cells, finished                   at most 4,000         8,105                 1,087
Kit DRC, judged markers                none                  0 in 226 windows      0 in 226 windows
Mutants caught, all and control        85%, 70%              96.7%, 100%           93.3%, 100%
Coverage, lines and branches           90%, 90%              99.27%, 98.82%        99.07%, 98.40%
SLVT share                             at most 28%           16.1%                 15.1%
=====================================  ====================  ====================  ====================

The register figures are from ``make clock-measure`` on run 23, whose GDS
run 24 rebuilt. The mutant and coverage figures are those of the release
run, which does not run the port runs; with them, the CI run of 338a7b2
gave 96.7% and 100%, and 99.40% and 98.86%.

4.2 Views
---------

An integrator takes the GDS, the netlist, the Liberty models, the SPEF and
the SDC again. The LEF abstract is the same file as releases 1.0 and 1.1
use (Vallenar-LSU Integration Notes, section 10). The small views are
committed in views/1.2/. The checksums are those of the release build of
run 24.

==========================  ===================================================================
View                        SHA-256
==========================  ===================================================================
GDS                         ``a64de70f43f45cbf16163c0b97c92135a03d7567fdd88e81fc5d69809edebba3``
Netlist, scan inserted      ``d507a4e60098cb4c58dee08c3b3c515c1d4dac1973868f5cd283543d23ecf6aa``
LEF abstract                ``4165454ead652b8bbe5b70c958d3a6c6eec441a8d7a8f93054c6c081f3c330b7``
Liberty, SS                 ``8edc7a3d1c269e7a263227ca8a781a3d25b23b53c6709318ddffccbcfe196451``
Liberty, TT                 ``b4ad65c3642d45c2d90d45d0571ce799241da7558753f4761d436dc490808073``
Liberty, FF                 ``e62dae57115aaff83ae2605a1ebfd3b07ccd2be2bf5c58ef9f69a804aaa62709``
SDC, func                   ``3e5fb10b6e003a7f3145c1f16bf399880bda19ed5b31fe35eb0485124f6c8058``
SDC, shift                  ``c1d9b9fc621518c12028fef9d553069746fe470dc9eb4b794d2f5e0bfc7e0092``
==========================  ===================================================================

4.3 Open in release 1.2
-----------------------

* The ``clk`` register spread, 48.8 ps against its target of 35.3 ps.
* The mutant ``u_mb.fill_expected`` stuck at 1 survives, as in release
  1.1; at a release the mutant check does not run the port runs, so
  ``u_sq.position_blocked``, which the port run ``younger_hold`` catches,
  survives there too.
* The sign-off command takes twelve bench runs at most, so its bench and
  gatesim checks do not run the nine port runs; ``make bench-ports`` runs
  them on the RTL in CI, and no check runs them on the netlists.
* The configuration crossing's unit testbench fails at seeds 4 and 11,
  outside its default seeds, not yet diagnosed.
* The cell count against the plan and the throughput runs at depths below
  17, as in releases 1.0 and 1.1.
