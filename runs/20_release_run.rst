==============================================================
Run 20: one whole release run of release 1.0 and release 1.1
==============================================================

Run 20 is the release run of both releases from the mainline after the
sources were moved. Release 1.1's RTL, testbench and model are now the root
design, and release 1.0's are derived from them. A clean clone of commit
466ee21 with an empty build folder, on this machine (15 cores, 47 GB of
memory, no swap), ran::

   make signoff SIGNOFF_ARGS=--release

It rebuilt release 1.0 to its GDS and views, applied the ECO of release 1.1
to it, and ran the whole sign-off command on both configurations, one after
the other, with the own checks of both builds after them. The run started
at 04:51:48 UTC.

Sources
=======

``rtl/``, ``tb/`` and ``model/`` took ``eco/refetch_retry.patch``, so the
root design is release 1.1's. Release 1.0's build copies them to
``build/vallenar_lsu/src`` and takes the patch back, and
``scripts/release/check_sources.sh`` then holds the copy to
``eco/release_1.0_sources.sha256``, the sums of the 26 files that release
1.0's configuration read before the move (commit 621f4d7, whose ``rtl/`` is
that of the release 1.0 commit 25fb63f). ``make release-source-spoiled``
changes a byte of one RTL file, removes a testbench file and adds a file,
and the check fails on each::

   FAIL  not in the list: rtl/extra.sv
   FAIL  missing from the copy: tb/lsu_tb_pkg.sv
   FAIL  sum differs: rtl/lsu_store_queue.sv: FAILED
   FAIL  sum differs: tb/lsu_tb_pkg.sv: FAILED open or read
   release sources: FAIL, the copy differs from the list of 26 files
   source check failed the spoiled copy on the changed, lost and added files, as it must

Before the run, each build's synthesis was run from the moved sources and
compared with the netlist of the release run of 3583df2. Both are the same
files (SHA-256 ``1d1595d6…`` for release 1.0 from the copy and ``c1c747df…``
for release 1.1 from the root), so no path written by synthesis changed.

What the run needs
==================

The release run of 3583df2 had filled the disk after 2.9 hours. The file
system then also held a 32 GB swap file, added by hand for the earlier
runs, two old build folders of 11 GB and 6.8 GB, and a CI run of the next
commit beside the release run. The swap file and the old folders were
removed before this run, and no CI ran beside it.

A whole run of the ECO configuration at four checks was started on the
builds of that release run to see the memory at that parallelism. It was
stopped after 12 minutes, once the timing sessions of every corner were
open, to leave the machine to this run. Its sampler gave these peaks::

   peak_memory_gb       33.0 at 637 s (MemTotal - MemAvailable, whole machine)
   process_peak_gb      19.1  the sign-off command's own process
   process_peak_gb      4.4   a timing session (func, FF)
   process_peak_gb      4.1   a timing session (shift, SS)
   process_peak_gb      4.0   the clock power session

The machine figure includes a function-check run of the other
configuration, made beside it at the same time. Two commands side by side
would hold about 38 GB in their own processes alone, and up to four checks
of 4 to 5 GB each would take them past the 47 GB of memory. ``make
signoff`` therefore runs the two configurations one after the other, at
four checks each, and the own checks of both builds side by side after
them, one check at a time each. ``SIGNOFF_SCHEDULE = side`` keeps the
earlier schedule for a machine with the memory for it.

Preflight
=========

Before its first stage ``make signoff`` compares the free disk under the
build folder and the free memory (MemAvailable, without swap) with
``SIGNOFF_NEED_DISK_GB`` and ``SIGNOFF_NEED_MEMORY_GB`` in
``eco/eco.mk``, and stops when either is short. Run with a disk need above
what was free, on commit ff41b84 (whose preflight is that of 466ee21), while
another sign-off run held memory, it stopped before any stage::

   preflight: free disk 84.6 GB under /var/cache/vallenar/fold/build/vallenar_lsu, make signoff needs 9999.0 GB
   preflight: free memory 19.0 GB (MemAvailable), make signoff needs 40.0 GB
   PREFLIGHT FAIL: too little disk and memory for make signoff: disk 84.6 of 9999.0 GB, memory 19.0 of 40.0 GB
   make: *** [eco/eco.mk:57: signoff-preflight] Error 1

The release run itself began with::

   preflight: free disk 116.3 GB under /var/cache/vallenar/rel12/build, make signoff needs 70.0 GB
   preflight: free memory 45.4 GB (MemAvailable), make signoff needs 40.0 GB
   PREFLIGHT PASS

Verdicts
========

Both configurations passed in the one run. The verdict lines::

   SIGNOFF PASS vallenar_lsu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS vallenar_lsu_eco: 31 passed; not applicable: antenna, levels, faults

Every check of the command ran and passed in each. Its mutant check names
the same survivor in both (``u_mb.fill_expected`` stuck at 1, 96.7% of all
and 100% of control mutants caught), the drc check judged no marker in its
226 windows (168,878 stock markers for release 1.0 and 168,921 for release
1.1 lie in rules that stock blocks break too), and the record check passed
its 23 items in each, every figure equal to its row of runs/signoff.csv
within the tolerance, so no figure was recorded again.

The own checks ran after both sign-off runs, side by side, one check at a
time in each build. Each passed, as its summary gives it::

   Release build build/vallenar_lsu             ECO build build/vallenar_lsu_eco
   views        PASS                            views        PASS
   scan-shift   PASS                            scan-shift   PASS
   xcheck       PASS                            xcheck       PASS
   targets      PASS                            targets      PASS
   bank-paths   PASS                            bank-paths   PASS
   check-lef    PASS                            check-lef    PASS
   check-liberty PASS                           check-lef-release PASS
   equivalence-release PASS                     check-liberty PASS
                                                equivalence-eco PASS

Their figures are those of the earlier release runs. The scan shift moved
16 chains of 25,190 flip-flops in 1,876 cycles. The farthest macro,
``u_mbank7``, takes 6 cycles, with 89.4 ps on its lowest request stage and
56.2 ps on its lowest return stage at SS, in both builds. The Liberty
models are within 1.1 ps of the layout at SS and 0.5 ps at FF in both. The
released netlist is equivalent to release 1.0's RTL from the copy, and the
ECO netlist to the synthesized root design (exit 0 in both).

Figures
=======

The figures of both builds are those of the release runs of 25fb63f (release
1.0) and 3583df2 (release 1.1), to the last digit given, except release
1.0's mutant figures, which were 93.3% and 95% with the testbench of
25fb63f.

=====================================  ======================  ======================
Figure                                 Release 1.0             Release 1.1
=====================================  ======================  ======================
Setup slack at SS, TT, FF, func        +18.0, +151.6,          +13.1, +151.0,
                                       +205.3 ps               +205.2 ps
Setup slack at SS, shift               +498.9 ps               +498.9 ps
Hold slack at SS, TT, FF               +22.1, +13.2, +8.0 ps   +22.1, +13.2, +8.0 ps
Worst slew at SS                       0.297 ns                0.297 ns
Static drop, VDD and VSS               1.92%, 1.69%            1.92%, 1.69%
Power at TT (workload, estimate)       150.2 mW                150.2 mW
Kit DRC, judged markers                0 in 226 windows        0 in 226 windows
Mutants caught, all and control        96.7%, 100%             96.7%, 100%
Coverage, lines and branches           99.27%, 98.82%          99.27%, 98.82%
Synthesized cells (size check)         136,901                 136,604
Placed cells                           169,303                 169,405
Frozen: cells added, removed,          -                       102, 0, 4, 0, 277
resized, moved, nets rerouted
=====================================  ======================  ======================

Time, memory and disk
=====================

The run took 4 hours 56 minutes, from 04:51:48 to 09:47:23 UTC. Its steps
and stages, from ``build/signoff_run/times.txt``, are below. The stages of
the layout flow take minutes here, because the synthesis and layout tools
on this machine reuse results for inputs that they have seen before.

==============================  ========  ========
Step                            Minutes   Ends
==============================  ========  ========
Release 1.0 build to GDS        6.7       04:58:30
ECO stage and its GDS           0.8       04:59:17
Release 1.0 parasitics, views   20.7      05:20:03
Release 1.0 sign-off run        100.7     07:00:44
Release 1.1 synthesis           0.5       07:01:17
Release 1.1 parasitics, views   20.1      07:21:26
Release 1.1 sign-off run        108.4     09:09:49
Own checks, both side by side   37.4      09:47:13
==============================  ========  ========

The own checks took 36.8 minutes in the release build and 37.4 in the ECO
build, most of it in the bank paths (19.8) and the Liberty check (12.8).

The sampler (``scripts/measure/sample_run.py``, every 5 seconds, with each
process's kernel-kept peak) gave::

   peak_memory_gb       33.0 at 10035 s (MemTotal - MemAvailable, whole machine)
   peak_swap_gb         0.0
   peak_disk_growth_gb  24.2 at 17686 s (file system of build/, from the first sample)
   least_free_disk_gb   92.1
   peak_size_gb         23.5  build/
   peak_size_gb         0.0  /tmp
   process_peak_gb      25.0  the sign-off command, release 1.1 (8981-15478 s)
   process_peak_gb      17.9  the sign-off command, release 1.0 (1695-7733 s)
   process_peak_gb      9.6   a routing check session, release 1.1
   process_peak_gb      9.6   a routing check session, release 1.0

The machine's memory in use stayed at or under 33.0 GB, so the run left
14 GB free at its peak, and no swap was used because none existed. The
build folder grew by 24.2 GB, 13 GB for release 1.0's build and 11 GB for
the ECO build, of which the sign-off command's own folders hold 5.9 GB and
6.7 GB and the parasitics runs 2.2 GB each. The largest files are the stage
databases, kept so that a stage can start again, the sign-off command's own
folders, and the layout and extraction of the parasitics runs, which the
views, the bank paths and the Liberty check read. None was removed, since
the run grew by at most 24.2 GB of the 116.3 GB free. The needs of the preflight, 70 GB of disk and 40 GB of memory,
are these peaks with about three times the disk and 7 GB of memory to
spare.

Views
=====

``make checksums`` in each build gave the sums of the release notes, for
release 1.0 those of its release in run 18 (the GDS as rebuilt without
dates) and for release 1.1 those of its first build at 3583df2::

   release 1.0                                                          release 1.1
   GDS      2a07e17eecf7c2bba55d4cbaf3598592ebb8982efcd9b07178338df978b1463f  f0ab2fc81073561bbecaa5bb66cf3d46087c36f8cefe7e92a4d25e94ff59e9db
   netlist  2b7bab3d4352a974f1f64d3d7a5ee294f1569875fb8fb80bd51d44f502f5f798  4413121eaeb3019dce934412b4cf7e19f471a025ad675c3870f980e8d0ef3f50
   LEF      4165454ead652b8bbe5b70c958d3a6c6eec441a8d7a8f93054c6c081f3c330b7  4165454ead652b8bbe5b70c958d3a6c6eec441a8d7a8f93054c6c081f3c330b7
   lib SS   74dbc6b82e0ec2dac889132314374181fdc7531bbd7659dea7d8cb37828f2a46  3b032c77e0dd7636b0d018979596321c75fb380bcefa5fda7b93fe500a5ee5ea
   lib TT   2fc10fa09ab6a7aecc83cd81a55e771e87c95f544fc8161a88ecff015781e341  a6a7202c5926abdc0e0aaeddc0a2511c5becc604696581af47db5207794e725f
   lib FF   3224ad99be990448f4069d3dc0366bb9db4c89b46ccff1419473d8963ee7230b  22b3feb8f11b74394b33e83483ecfdb2673aafef69b11ad028bde88704a3492e
   SDC func e11af3bbe888435636f6442cbddb3e0a7f35cb807ebd01d03eb9d1f763aed0b2  86bdb7f6309e82eb0849634e0600fde4c865171dbac9487c710432bb6fe879cb
   SDC shift 1adfad3026e482ac9480a80c9e62f0c853a78d78f788a87ed9174e24774b182d edd24c46f2c0c3a1b91f7fd1fd42d352f5c196cfec2394990fab9c9b6aad6ab2

The move of the sources therefore changed no byte of either release's
layout or views.

Beside the run
==============

The pipeline model's liveness pass at two ways and at two waiting slots
ran once each beside the run, from the same commit, on two threads with a
3 GB limit on its memory (``prlimit --as``) and an hour's limit. Both
passed, exploring every state::

   pipeline_two_ways_liveness    1184430 states, 5234070 rules fired in 921s.   No error found.
   pipeline_two_slots_liveness   1056435 states, 7788579 rules fired in 747s.   No error found.

``make model-liveness`` now runs them. The store-queue count-wrap unit
testbench of review finding E3 was written beside the run. It fails at
depth 18, the least depth where the pending count can wrap, and passes at
17::

   check failed: 32 FAULT_BUS counts lost at SQ_DEPTH 18: 24 failed fills x 17 kept entries = 408 expected, 376 delivered; the unwrapped pending count reached 39, above the 31 that COUNT_BITS 5 hold, first at cycle 363

It stands in signoff/pending as ``fault_bus_count_wrap``.

Open
====

The run is a sign-off of the releases, not of a new layout, so the layout
figures of runs 18 and 19 stand. The items of signoff/pending stay open:
the cell count against the plan, the throughput runs below 17 entries, the
survivor ``u_mb.fill_expected`` and the ``FAULT_BUS`` count wrap from 18
entries. The side-by-side schedule was not run on this machine without
swap, and its need is not measured. Since it was never run without swap,
``SIGNOFF_SCHEDULE`` was later removed from ``make signoff``, which now signs
off release 1.2 alone.
