=============================
Vallenar-LSU Release Notes
=============================

1 Release 1.0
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

2 Main figures
==============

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

3 Views
=======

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

4 Closed
========

The specification, the interface and the protocol models; the RTL with its
testbench, coverage and mutants, including the three faults of the miss
buffers found after run 17; the floorplan, clock trees and route to GDS
without router violations; the whole sign-off command with its release
bars; the recorded figures; the hand-off views with their own checks; the
bank paths, with every stage of every macro positive at SS in 6 cycles; the
scan chains.

5 Open
======

Each open item stands in signoff/pending with its figure. None of them is
judged by the sign-off command.

* The synthesized cell count, 136,931, against the 85,000 cells first
  planned. The planned size is corrected in the Vallenar-LSU Specification,
  section 3.4.
* At store-queue depths 8 and 10 the throughput runs ``workload`` and
  ``conflicts`` miss their figures, because the specification needs 17
  entries for them. Every run passes at 16 to 40.
* A passed store that held its line, forwarded to younger loads and then
  lost the line is dropped if its refetch fill fails. The testbench L2 fails
  a line on every fill, so the case is not exercised.
* Three mutants survive: ``u_sq.entry_pending`` (one term stuck at 0 for
  entry 7), ``u_mb.fill_expected`` (no legal stimulus tells it apart) and
  ``u_mb.bank_owner_wb`` (a repeated read of an unchanged row, which can
  only delay a load by a cycle).
