=============================
Vallenar-LSU Design Review
=============================

1 Scope
=======

The plan of the block was reviewed against its requirements before any
design work, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A first round gave twelve serious
findings (R1 to R12) and eight minor ones (M1 to M8). A second round of the
changed plan gave six more (S1 to S6). Each finding was fixed in the plan, and
the fixes are stated in the Vallenar-LSU Specification and the Vallenar-LSU
Interface Specification. No requirement was eased. Three cases found in the
RTL after its freeze (F1 to F3) are listed in section 4, the erratum of
release 1.0 with the review of its fix (E1 to E8) in section 5, and the
findings of the review of the release 1.2 plan in section 6.

The last column names the testbench run (``+test=<name>``), the protocol
model run by ``make model``, or the flow run that covers each case. Every
protocol model passes, and every rule-off copy of a model fails as it must.
The testbench runs exist for every case. At ``SQ_DEPTH`` 17 all twelve
runs pass in the sign-off command's bench check (the release run of
release 1.0, commit 25fb63f, and again on release 1.0's RTL with the tests
added since, in the release run of 3583df2, and on its derived sources in
run 20). Release 1.1, whose sources are the root design since run 20, runs
the same twelve, with the refetch cases inside ``faults``, and all pass in
its bench check in the release run of 3583df2 and in run 20. The RTL of release 1.0 was run at depths
8, 10, 16, 17, 18, 24, 32 and 40 in the simulator (``make bench-depths`` on
commit 16a7041), with the same results as commit 06e658b before it.
All twelve runs pass at every depth from 16 to 40. At depths 8 and 10 the
ten runs that check function pass, and ``workload`` and ``conflicts`` fail
on their throughput and latency figures, because the store pipe stalls and
its stream falls behind the loads, which then overlap older unchecked
stores and wait for them. The workload gives 3.00 hit accesses a cycle
from 17 entries and 1.968 at 16, as the Vallenar-LSU Specification,
section 6.2, states, so the cases that name ``workload`` or ``conflicts``
(R1, R4, R12 and M5) are shown covered at 17 entries and above.

2 First review
==============

2.1 Serious findings
--------------------

The serious findings of the first round are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - Three pipes access consecutive words within one 128-byte region. They
       all need one metadata bank on one row, and one grant a bank a cycle
       serves only one of them, so any two accesses within 128 bytes collide.
     - serious
     - Requests in one cycle to the same bank and row share one read, with a
       select for each pipe. Only different rows of one bank conflict.
     - ``+test=conflicts``, ``+test=workload``
   * - R2
     - A miss picks a way that holds another line. A store to that line still
       hits the way and is lost when the fill overwrites it. A second miss to
       the set can pick the same way, and a fifth metadata miss to a set finds
       no way.
     - serious
     - The victim is invalidated when picked, queued stores to it refetch, and
       the way is fill-pending until both beats are written. A miss to a set
       with every way pending waits.
     - pipeline model; ``+test=miss_order``
   * - R3
     - A load misses and waits. A younger shadow write to its granule drains
       first, and the replayed load faults against program order. A younger
       store to its bytes races the same way.
     - serious
     - The waiting slot records the queue tail. The replay forwards only from
       older entries, and younger overlapping entries wait for the load.
     - pipeline model; ``+test=miss_order``
   * - R4
     - Byte stores to one word each need a two-cycle read-modify-write of one
       macro, so the drain runs at half a store a cycle and the queue fills.
     - serious
     - The drain merges the head with following checked entries to one row,
       and the two macros of a data bank are granted separately.
     - ``+test=conflicts`` (byte-store drain rate)
   * - R5
     - A store follows a shadow write to its granule by one cycle. Its check
       reads the bank before the shadow write has drained, and the store is
       dropped with code 1.
     - serious
     - The store's check takes older shadow writes from the queue, as a
       load's does.
     - ``+test=faults``
   * - R6
     - A context switch took two ring writes. Between them loads fetched
       metadata under a mixed base and ``asid``, and a late shadow write or
       metadata fill could be written back to the wrong region.
     - serious
     - Staged registers and a commit that drains the block, writes back dirty
       metadata and switches both values in one cycle. A ring reset takes the
       same path.
     - message model; ``+test=commit``
   * - R7
     - ``rst_n`` alone reset the ``clk`` copies of the configuration while the
       ring kept its values, so checking was off after the reset. A handshake
       reset on one side only could make or lose a transfer.
     - serious
     - Each reset reaches both domains and clears both halves of every
       crossing. After either reset the configuration is copied again before
       the pipes become ready. Minimum length 60 ns.
     - ``+test=resets``, ``+test=reset_cross``
   * - R8
     - With write-back credits at zero, a dirty victim waits in a write-back
       line and a new miss to it overtakes its data, so the L2 returns a stale
       copy.
     - serious
     - A miss to a line in a write-back or a pending answer waits for the
       credit of its last beat. A returned credit orders its beat ahead of
       later requests.
     - message model; ``+test=credits_zero``
   * - R9
     - A ninth miss in a few cycles finds every entry busy. The pipe cannot
       stall and no code means retry, so the load is lost. Waiting loads can
       also take every entry that the store they wait for needs.
     - serious
     - Waiting slots act as credits for the load readies. One miss entry is
       kept for the queue head, and the store ready falls one entry early.
     - ``+test=full_queues``
   * - R10
     - Facing bank rows needed macros turned by 90 degrees. Their M4 pins then
       lie along a horizontal edge, about half of them cannot be reached, and
       routing fails.
     - serious
     - Macros stand only in R0 or MY, in mirrored pairs facing a vertical
       channel, with origins on the M4 track grid.
     - floorplan check in CI (macro orientation); first detailed route with
       no pin-access or router DRC error
   * - R11
     - The 3% drop was measured from the block's M9 straps. The parent's own
       drop from the bumps to them, an estimated 1.3% to 2.7% at this power
       density, would come on top.
     - serious
     - The drop is measured from one bump a rail every 50 um, fed onto the M9
       straps, so the 3% covers the whole path. Each macro gets two or more M9
       crossings.
     - sign-off IR check with those feed points; the flow's power grid report
   * - R12
     - At one store a cycle about nine entries are live. A depth of 8, which
       the sizing rule allowed, stalls the store pipe one cycle in nine and
       gives 2.89 accesses a cycle.
     - serious
     - ``SQ_DEPTH`` is at least the depth that sustains one store a cycle,
       and the sizing rule chooses only among such depths. As built, the
       entry lifetime and the ready margin call for 17 entries.
     - trial synthesis record; ``+test=workload`` at the chosen depth

2.2 Minor findings
------------------

The minor findings of the first round are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - M1
     - Fault counters on ``ring_clk`` miss counts, since up to 12 failing
       store-pipe operations can arrive in one ring period.
     - minor
     - The counters count in ``clk``, saturate, and are mirrored to the ring.
     - ``+test=faults``, ``+test=ring_traffic``
   * - M2
     - The shadow address drops ``va[47:44]``, so two tags could hold one
       shadow line and one copy would go stale.
     - minor
     - The metadata tag is ``asid`` with ``va[43:16]``, and the shadow map
       covers ``va[43:0]``.
     - ``+test=random`` (varies ``va[47:44]``)
   * - M3
     - A store whose line fill returns an error had no defined outcome, and
       the queue head would refetch for ever.
     - minor
     - The store is dropped and counted as a bus error.
     - ``+test=faults``
   * - M4
     - An 8-byte shadow write starting at metadata byte 4 spans two metadata
       words, but the drain writes one row.
     - minor
     - A shadow write that crosses a metadata word is misaligned.
     - ``+test=faults``
   * - M5
     - Loads that always win can starve a drain to their banks.
     - minor
     - A drain that has waited 16 cycles wins over loads.
     - ``+test=conflicts``
   * - M6
     - A stage budget of 690 ps left out the scan flip-flop, clock OCV and the
       early macro clock.
     - minor
     - 635 ps a register stage and 569 ps into a macro, derived in the
       Vallenar-LSU Specification, section 5.
     - placed timing at SS in the flow; sign-off setup
   * - M7
     - The early macro clock shrinks from about 40 ps at SS to about 28 ps at
       FF, while the macro hold time does not.
     - minor
     - Delay cells on the macro inputs at every corner, counted in every run.
     - sign-off hold at FF and SS; hold cell count in each run record
   * - M8
     - The reserve cycle was said to absorb the crossings, but it covers only
       one extra stage.
     - minor
     - The specification states that it covers one stage, on the request or
       the return side.
     - none needed, a wording fix; placed timing decides whether it is spent

3 Second review
===============

The second round of the changed plan found the cases below. Each changed the
link or the replay rules, and the rules adopted are given in the
Vallenar-LSU Specification, section 8.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - Two cores commit at once. Each drain waits for a miss that needs a
       back-invalidate answered by the other, and both hold back-invalidates
       off, so neither finishes.
     - serious (deadlock)
     - A commit lowers only the three pipe readies. Back-invalidates are
       accepted and answered through the drain and write-back and held off
       only in the switch cycle.
     - message model; ``+test=commit``
   * - S2
     - A back-invalidate arrives for a line whose miss is outstanding. The
       block cannot tell whether the L2 served another core first or the
       grant is already on its way.
     - serious (lost or stale line)
     - Link rule: the L2 back-invalidates a granted line only after the
       credit of its last fill beat, which the block returns once the line is
       valid. With no beat received the answer is kind 2 at once.
     - message model; ``+test=binv``
   * - S3
     - With a registered ready, loads keep arriving for two cycles after the
       decision, so the planned rule accepts more loads than there are
       waiting slots.
     - serious (lost load)
     - Ready is high only if free slots cover the loads in flight plus two
       for each cycle of lookahead.
     - ``+test=full_queues``
   * - S4
     - Software clears a shadow page with ordinary stores while checking is
       off. The data and metadata caches then hold different copies of one
       physical line, and one is lost on write-back.
     - serious (lost data)
     - A miss first probes the other cache for the same physical line,
       writes back or drops that copy and waits for its credit. Misses from
       both caches to one line are serialized.
     - message model; ``+test=miss_order`` (ordinary stores to a line cached as metadata)
   * - S5
     - Two cores read the same object. Their misses take its data and
       metadata lines from each other in turn, and a replayed load, which kept
       nothing, never holds both.
     - serious (livelock)
     - A waiting slot keeps its data word and metadata byte from the fill
       beats, merges older queue entries on replay, and completes once it
       has both.
     - ``+test=binv``
   * - S6
     - A ring reset alone returns ``shadow_base`` to its reset value under a
       live ``asid``. Clean metadata lines of the old base stay valid and are
       read as the new base's.
     - serious (wrong check)
     - The apply after a ring reset writes back the dirty metadata lines,
       invalidates the metadata cache, and then lets the reset values take
       effect.
     - ``+test=resets``

4 Findings after the freeze
===========================

The cases below were found in the RTL after it was frozen, by directed
testbench steps written for the sign-off findings and by the random run at
another store-queue depth. Each was fixed in the RTL and in the Vallenar-LSU
Specification, and each fix has a run that fails on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F1
     - Isolated misses to one full set. The victim start moved on the tag
       read and on the tag write of every miss, so it stepped by two, and
       only every second way of a data or metadata set was replaced.
     - minor (lost capacity)
     - The start moves on tag reads only (specification, section 7.1).
     - ``+test=miss_order`` (victims in turn, data and metadata sets)
   * - F2
     - A back-invalidate drops a dirty line whose answer waits for a free
       write-back line, and a miss to the same set takes the freed way. Its
       fill is installed there, and the answer carries the new line's data.
     - serious (wrong data)
     - The probed way counts as fill-pending from the drop until the answer
       has copied it (specification, section 7.5).
     - ``+test=binv`` (first step)
   * - F3
     - A miss picks a dirty line as its victim while a back-invalidate for
       that line waits for the tag port. The probe then finds the line gone
       and answers kind 2 before the victim's write-back of the same line.
     - serious (link order)
     - A probe whose line is picked as a dirty victim before its tag read
       goes back to wait for the victim's copy (specification, section 7.5).
     - ``+test=random`` at ``SQ_DEPTH`` 16 (``make bench-depths``)

5 Release 1.1
=============

Release 1.0 dropped a passed store whose refetch failed, after younger loads
could have taken its bytes (E1). Release 1.1 keeps such an entry, as the
Vallenar-LSU Specification, section 6.1, states. The change was reviewed
from the requirements, the specification change and the RTL patch alone, by
working the cases below through them: a refetch failing while younger loads
wait on the entry, during a back-invalidate, with the queue and the miss
buffers full, with each reset in mid-refetch, and with the L2 failing every
retry. The review also ran the patched store queue alone in a directed
simulation. Its findings are E2 to E8. The runs named below are cases of
the patched copy's ``faults`` run, which also runs each case alone under its
own name, and ``make eco-bench-release`` runs those cases on release 1.0's
RTL, where each must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - E1
     - Store S passes and holds its line, a younger load A takes its bytes,
       S's line is picked as a victim or back-invalidated, and the refetch
       fill fails. S is dropped, and a load B younger than A returns the
       memory's older value.
     - serious (memory order)
     - A passed entry that has held its line is kept through a failed
       refetch, counted, and asks again as the queue head (specification,
       section 6.1).
     - ``refetch_victim``, ``refetch_binv``, ``refetch_shadow``; model
       run pipeline_refetch_drop fails and pipeline_two_slots passes
   * - E2
     - With a testbench L2 that fails a line on every fill, no failing line
       ever has a kept entry, so no run reaches the new rule, and the
       models leave out fill errors.
     - serious (untested rule)
     - The testbench's L2 fails chosen fills of a line while its other
       fills succeed, and the pipeline model gives any fill an error.
     - the five refetch cases; model runs pipeline_two_ways,
       pipeline_one_way, pipeline_two_slots
   * - E3
     - From ``SQ_DEPTH`` 18, more kept entries on one line than the 16
       cycles between two failed fills add more counts than the pending
       count drains, and its ``COUNT_BITS`` bits wrap. The finding first
       gave 24 entries and a failed refetch every 20 cycles.
     - minor (lost counts)
     - Fixed in the root design for release 1.2. The store queue passes
       every count of a cycle to the counter at once, at most
       ``SQ_DEPTH`` - 1, which its ``COUNT_BITS`` bits hold at every depth,
       so no count waits (specification, sections 6.1 and 9.1). Release
       1.1 is built at depth 17, where the count cannot wrap.
     - ``refetch_retry_all`` (24 failed fills counted at depth 17);
       ``lsu_store_queue_wrap_tb`` passes at every depth from 8 to 40
       (``make bench-depths`` on commit e03b1f7, 33 of 33), and fails on
       release 1.1's store queue at every depth from 18 to 40 (32 of 408
       counts lost at 18, 384 of 720 at 31, 576 of 936 at 40)
   * - E4
     - Two kept entries on one line and three failed refetches count 6 in
       ``FAULT_BUS``, against one count a failed fill in the text.
     - minor (text)
     - The text counts one for each kept entry that waits for the fill.
     - ``refetch_retry_all``
   * - E5
     - Loads that overlap a kept entry and have captured their data word
       wait in their slots. With the L2 failing every refetch, 13 of them
       hold the slots and both load pipes stop for every address, against
       the text's "loads that do not overlap the entry go on".
     - minor (text)
     - The text states that such loads can hold the slots and stop the load
       pipes.
     - none; the testbench's overlapping loads merge into the failing fill
       and return code 4
   * - E6
     - Load A returns S's bytes, ``rst_n`` pulses, and load B returns the
       older value, against "a store that a load has seen is never lost".
     - minor (text)
     - A reset of the ``clk`` domain is named as the one exception
       (interface, section 4.7).
     - ``refetch_reset``
   * - E7
     - With a kept head at depth 17, ``sp_req_ready`` falls at 14 live
       entries, so the queue is never full.
     - minor (text)
     - The text says the ready falls as the queue fills.
     - ``refetch_retry_all`` (``sp_req_ready`` low for 200 cycles)
   * - E8
     - A younger store J to the same line waits for its first fill, which is
       the failing refetch, and is dropped, while the case table said that
       the entry is kept.
     - minor (text)
     - The case table limits the rule to entries that have held the line
       and drops those that wait for their first fill (interface,
       section 8).
     - ``refetch_victim`` (first fills that fail)

6 Release 1.2 plan
==================

The plan of release 1.2 (macro clock gates, clock tree and hold recovery,
spare cells and the count-wrap fix) was reviewed in one round against the
project's scripts and records, and the plan was changed as each fix says.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - P4
     - The pending count is ``$clog2(SQ_DEPTH + 1)`` bits wide, 4 from
       depth 8 to 15, 5 from 16 to 31 and 6 from 32 to 40. A fix sized
       from that width is fullest at 15 and 31, which runs at 18 and 40
       never reach, and ``make bench-depths`` ran the count-wrap bench at
       one depth only.
     - serious (untested depths)
     - ``make bench-depths`` runs the count-wrap bench at every depth from 8
       to 40, and CI at 15, 16, 18, 31, 32 and 40. At each depth the bench
       keeps ``SQ_DEPTH`` - 1 entries on one line and fails their fills 16
       cycles apart, the largest count of a cycle at the fastest rate.
     - ``make bench-depths`` on commit e03b1f7, every depth (14 of 15
       counts in one cycle at 15, 30 of 31 at 31); ``make ci-depth``
   * - P1
     - The clock tree stage moved every macro clock pin onto the early
       register-tree net through its own tap and buffer. With a gate in the
       wrapper that pin's net is the gate output, so the stage would stop,
       or connect the macro past its gate. The gate's enable crosses about
       530 um to ``u_mbank7``, and the bank-path report skipped clock gates.
     - serious
     - The tree stage hangs each macro gate's clock pin on the early net
       and keeps the macro's own buffer behind the gate. The gate's delay
       and its enable's setup are in the stage budget of the
       specification (section 5.3), and the bank-path report gives the
       setup slack at every macro gate enable.
     - Bank-path report (commit 65cd5e4); equivalence of the synthesized
       netlist, which failed on a copy with ``u_mbank7``'s macro clock tied
       to ``clk``; equivalence of the routed netlist of layout 22a to the
       RTL (run 22), with the clock gate copies of the registers folded
       back into their gates and the 30 SRAM gates kept
   * - P2
     - Only release 1.0's sources were derived from the root. Its
       floorplan, placement, tree and repair scripts, settings, constraints
       and synthesis script came from the root, so a new layout would
       change release 1.0's rebuild, the ECO on it and the start DEF of
       release 1.2's frozen check.
     - serious
     - Every file that the builds and sign-off of releases 1.0 and 1.1
       read is derived as one tree from the root by taking back a patch,
       held file for file to the sums of commit 466ee21, and built by that
       tree's own Makefile.
     - ``make release-1.1-layout``, both GDS sums equal to the release
       notes (commit 2f9888c); ``make release-tree-spoiled`` in CI
   * - P3
     - A spare scan flip-flop with tied inputs is on no chain, so the
       floorplan check's chain total no longer equals the placed scan
       flip-flops, and an unclocked spare fails the constrained check of
       the route check and of sign-off.
     - serious
     - Spare flip-flops hang on the ``clk`` tree with data and scan inputs
       tied. The scan stitch, the floorplan check and the scan shift
       leave out ``spare_*`` by name and print the count, and the route
       check requires a clock at every register clock pin.
     - Floorplan and route checks and the scan shift with 49 spare
       flip-flops (commits efcb65b, 8eb8573); the route check's spoiled
       copy fails on a spare flip-flop without a clock
   * - P5
     - The clock targets were set on flow figures that counted the 30
       SRAM clock pins with the registers, and the sinks in the spread
       were not named. Read on another figure, the 340 ps target passes or
       fails by 67 ps.
     - serious
     - One measure is named: the flow's timer at SS on the finished
       database, registers only, with the SRAM clock pins, clock gates and
       spare flip-flops reported apart. On it release 1.0 and release 1.1
       both read 374.4 to 427.3 ps, a spread of 53.0 ps, not 89.1 ps.
     - ``make clock-measure`` on release 1.0 and 1.1 (run 21), and on the
       release 1.2 layout; ``make clock-measure-spoiled``
   * - P6
     - The testbench's SRAM model drives unknown read data after an edge
       without chip enable. With the macro clock gated there is no such
       edge, so read data holds, and a design that uses it a cycle late
       is no longer caught.
     - serious
     - A check bound into the macro model marks the read data unknown in
       every cycle that follows no enabled access. It is listed with the
       macro's model, since the sign-off bench check refuses a bench file
       that binds into a cell.
     - ``tests/bench/late_read_spoiled.sh``: all 12 testbench runs fail on
       a copy that uses the tag rows a cycle late, and pass without the
       check (commit 0d08e5d, and again at 48f0eb1, where the check finds
       the cycle after the last access from the clock period, so that the
       sign-off macros check reads the model on its own)

7 Faults at the ports and two flow settings
===========================================

Six faults were found by driving the block at its ports against the
Vallenar-LSU Specification and the Vallenar-LSU Interface Specification,
each with input that those documents allow, and two flow settings did not
hold what the documents state. Each fault has a run of the top-level
testbench that fails on the RTL of commit 7c09883 and passes on the mended
RTL (``make bench-ports``). The mends changed the arbitration and the link
rules, so they are listed here as a review of that change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - F1
     - A data miss compared its line only with metadata lines of the
       current ``asid``, and a metadata miss only with the data cache, so
       another ``asid``'s clean copy of the same physical line stayed and
       served a later check with a stale byte.
     - serious (wrong fault code)
     - Either kind of miss drops every metadata line of another ``asid`` in
       its set before it picks a victim (Specification, section 8.4).
     - Run ``meta_alias``, cases with a data miss and with a metadata miss
       (commit 9f77202)
   * - F2
     - A request left for a line whose back-invalidate was waiting in the
       input registers, or accepted at the edge at which the request was
       loaded onto the pins.
     - serious (coherence)
     - Entries compare their line with the back-invalidate in the input
       registers and the engine, and a request is loaded onto the pins
       only at an edge at which ``l2_binv_ready`` was low; ready is low for
       that one cycle at most every other cycle while requests wait
       (Interface Specification, sections 5.4 and 5.5).
     - Run ``binv_request``, spacings of -6 to +20 cycles with the engine
       idle and busy (commits af5e7f0, 1f5884b); message model
       link_one_line and link_two_lines, whose copies without the wait
       (link_no_binv_wait) and without the low ready
       (link_binv_load_edge) fail; their counterexamples are the runs
       ``binv_victim_wait`` and ``binv_load_edge``, with the line's copy in
       the other cache dirty and clean
   * - F3
     - The L2 request registers took the lowest waiting entry, so with an
       L2 of little room an entry waited without bound.
     - serious (lost response)
     - The request registers and the tag port take waiting entries in
       turn; the bound of section 7.3 of the Specification holds for every
       L2.
     - Run ``request_bound``, an L2 with room for two requests and for one
       (commits cb168cc, f3d9ca0)
   * - F4
     - A way dropped for the other cache was not counted as fill-pending,
       so another miss filled it before its dirty copy was read, and the
       write-back carried the fill's bytes.
     - serious (lost store)
     - The dropped way counts as fill-pending until its copy is taken, for
       both kinds of miss.
     - Run ``alias_drop`` (commit 5b7fa91)
   * - F5
     - Bank arbitration in fixed order let a stream on one pipe keep a
       replayed load or a store's check from its bank for as long as the
       stream lasted.
     - serious (hang)
     - A pipe that keeps losing a bank goes ahead of the others after
       ``PIPE_AGE`` cycles, from registered state (Interface
       Specification, section 8).
     - Run ``bank_fairness``, a lock hand-off and loads every 1, 2, 3 and
       6 cycles (commit e94ebdb)
   * - F6
     - The miss buffers' registered idle read 1 in the cycle after a load
       left the pipes for a waiting slot, so a commit or flush could
       switch with that load outstanding.
     - serious (wrong configuration)
     - Idle also counts a load that moves into a waiting slot in that
       cycle.
     - Run ``quiesce_drain``, loads accepted one and two cycles before the
       readies fall, at commits and both flushes (commit 68e93d0)
   * - F7
     - The floorplan sized the die from the netlist's cell area, so about
       450 um2 more cells moved the outline and every pin, and the
       floorplan check held only the aspect and utilization.
     - serious (frozen pins)
     - The outline is a setting of the flow, and the floorplan check
       compares the die with it.
     - ``make check-floorplan-spoiled`` on a die of 466.56 x 233.28 um
       (commits 195a80b, 6e4ce25)
   * - F8
     - The Specification and the targets check asked for an LVT clock tree,
       while the flow builds an SLVT one with a 40 ps macro clock lead.
     - minor
     - The Specification states the SLVT tree and the 40 ps lead with the
       budgets of section 5.2 redone, and the targets check holds SLVT.
     - ``make targets`` and ``make targets-spoiled`` with the root buffer
       moved to RVT (commits 104d9ac, 1920f12)
