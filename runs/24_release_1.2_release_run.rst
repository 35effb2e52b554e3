====================================================
Run 24: the release run of release 1.2
====================================================

Run 24 is the release run of release 1.2. A clean clone of commit 73c9daa
with an empty build folder and an empty HOME, on this machine (15 cores,
47 GB of memory, no swap), ran::

   make signoff SIGNOFF_ARGS=--release

It rebuilt release 1.1's layout in the release tree for the frozen check,
built the root design to its GDS and views, ran the whole sign-off command
on ``signoff/vallenar_lsu.toml`` with the release bars, and then the
project's own checks. The run started at 09:40:50 UTC and ended at
13:31:59 UTC. A CI run of a clean clone of 338a7b2 ran beside it from
10:39 to 11:12.

Steps
=====

=========================  ========  ===========================================
Step                       Minutes   What
=========================  ========  ===========================================
Release 1.1 layout         9.1       release 1.0 from the derived sources and
                                     the ECO, both GDS equal to the release
                                     notes' sums
Release 1.2 build          8.7       synthesis to GDS, power sources
Views                      22.3      models from the sign-off parasitics
Sign-off command           144.8     31 checks, 4 at a time
Own checks                 46.2      scan shift, four-state reset, targets,
                                     bank paths, LEF, LEF against release
                                     1.0, Liberty, released netlist
=========================  ========  ===========================================

The whole run took 231.1 minutes. The sampler gave a peak of 39.6 GB of
memory in use on the machine, at 3,637 s, with the CI run's flow beside it,
and the command's own process reached 23.0 GB. No swap was used. The file
system of the build folder grew by at most 26.4 GB, the CI clone's build
included, with at least 71.6 GB left free; the build folder reached
19.3 GB.

Verdict
=======

The command's last line::

   SIGNOFF PASS vallenar_lsu: 31 passed; not applicable: antenna, levels, faults

Every check of the command ran and passed. The frozen check held the pins,
their order and the outline of release 1.1's finished DEF (3 of 3). The
record check passed its 23 items, each figure equal to its row of
runs/signoff.csv, so no figure was recorded again. The drc check judged no
marker in its 226 windows (173,613 stock markers lie in rules that stock
blocks break too). The mutant check caught 28 of 30 mutants (93.3%) and 20
of 20 in control logic (100%). At a release it does not run the port runs,
so ``u_sq.position_blocked``, which the port run ``younger_hold`` catches,
survives beside ``u_mb.fill_expected``. Coverage without the port runs was
99.07% of lines and 98.40% of branches.

The own checks, as their summary gives them::

   views        PASS
   signoff      SIGNOFF PASS vallenar_lsu: 31 passed; not applicable: antenna, levels, faults
   scan-shift   PASS
   xcheck       PASS
   targets      PASS
   bank-paths   PASS
   check-lef    PASS
   check-lef-release PASS
   check-liberty PASS
   equivalence-release PASS

The scan shift moved 16 chains of 25,246 flip-flops in 1,872 cycles. The
farthest macro, ``u_mbank7``, takes 6 cycles (bound 7), with 124.9 ps on
its lowest request stage and 92.5 ps on its lowest return stage at SS, and
344.7 ps of setup slack at its clock gate's enable. The Liberty models are
within 1.0 ps of the layout at SS and 0.5 ps at FF over 2,516 port figures
each. The released netlist is equivalent to the RTL (``EQUIVALENT``, exit
0), with the clock gate copies folded.

Figures
=======

The GDS and the scan-inserted netlist are the same files as those of run 23
in main's build, and the LEF, Liberty and SDC views equal those committed in
views/1.2/ from run 23. Every sign-off figure equals run 23's:

=====================================  ==========================================
Figure                                 Run 24
=====================================  ==========================================
Setup slack, func, SS, TT, FF          +22.6, +137.0, +184.6 ps
Setup slack, shift, SS                 +507.8 ps
Hold slack, SS, TT, FF                 +11.8, +9.0, +2.9 ps
Power at TT on the workload            76.8 mW (SRAMs 40.4, clock 16.3)
Static drop                            1.48% (10.4 mV)
Clock slew, port skew                  41.7 ps, 27.2 ps
Router violations                      0
Kit DRC, judged markers                0 in 226 windows
Synthesized cells, placed cells        138,240, 163,506
Utilization                            66.3%
=====================================  ==========================================

Checksums
=========

The sums of the release build's files, by ``sha256sum`` as ``make checksums``
prints them:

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

Not checked
===========

* The register spread of ``clk`` is not part of the run. ``make
  clock-measure`` gave 48.8 ps on run 23, whose GDS this run rebuilt, against
  the release target of 35.3 ps (signoff/pending, clock_spread).
* The sign-off bench and gatesim checks, and the release's mutant check, do
  not run the nine port runs (signoff/pending, port_runs_bench_limit).
* The commits after 73c9daa change the protocol model, the testbench (two
  port runs and one check of the L2 model), documents and the pending list,
  not the RTL, constraints or flow; the CI run of 338a7b2 rebuilt the same
  layout to the route stage (setup +3.6 ps, hold +10.1 ps, 1,087 hold
  cells).
