=====================================================================
Run 25: the link model's back-invalidate request rule
=====================================================================

Release 1.2 mends erratum 2 of releases 1.0 and 1.1: a miss presented its
request for a line whose back-invalidate had been accepted and not yet
answered. Interface Specification, section 5.5, states the rule, and section
5.4 the low ``l2_binv_ready`` in the cycle before a request is loaded onto
the pins. Run 23 listed the message model of the link as not stating the
rule: its miss sent a request in one step that looked only at the
registered request ready, its L2 granted a line in recall once the answer
had come, and acceptance and presentation were single steps. This run is the
model's change, its rule-off copies and the testbench runs made from their
counterexamples. No RTL or layout changed.

Model
=====

The back-invalidate queue now keeps what the L2 presents apart from what the
block has accepted, and a request has three steps: it is picked in the cycle
before the edge that loads it onto the pins, presented at that edge, and
taken by the L2 at an edge with the registered ready high. At the
presentation the L2 fails a request for a line whose back-invalidate it has
handed over and whose answer it has not received. A request presented before
the acceptance stays on the pins and is not an error. Two rules of the block
are constants of the model:

* ``MISS_WAITS_FOR_BINV``: no request is picked for a line while a
  back-invalidate of it is accepted and not answered, or while its answer is
  in a write-back line (the RTL's ``line_probed`` and its write-back match);
* ``REQUEST_LOADS_AT_BINV_READY_LOW``: no back-invalidate is accepted between
  a pick and its loading edge (the low ready of the cycle before the load).

``make model`` on 4 threads, at commit b0d69e2 for the models (the
testbench and documents merged after it), with the release run of run 24
on the machine beside it:

======================  =============================  ===========  ========
Run                     Result                         States       Time (s)
======================  =============================  ===========  ========
link_one_line           pass                           59,186       1
link_two_lines          pass                           6,126,384    190
link_request_ready      pass                           3,108,444    103
link_no_binv_wait       fails as it must               -            0
link_binv_load_edge     fails as it must               -            1
======================  =============================  ===========  ========

Before the change, link_one_line had 51,432 states and link_two_lines
4,669,908 in 121 s on this machine with nothing beside it. The six older
rule-off copies still fail with their own errors, and
``MISS_WAITS_FOR_BINV`` looks only at answers in write-back lines, so that
link_no_wb_wait still fails with its victim error; with a wait on every
write-back line of the line, that copy passed.

Counterexamples
===============

Both new copies fail with ``request presented for a line whose
back-invalidate is not answered``. They search on one thread, so each run
gives the same shortest trace. Both start the same way: a data load miss
fills line 0 clean; a metadata load miss to the same physical line drops the
clean data copy without a message, which leaves the L2's directory with the
block as owner. Then:

* link_no_binv_wait: the other core asks for the line, the block accepts the
  back-invalidate, and the metadata miss picks and presents its request
  before the answer is formed;
* link_binv_load_edge: the metadata miss picks its request, the other core
  asks for the line, the block accepts the back-invalidate at the loading
  edge, and the request is presented.

A search of link_no_binv_wait on four threads gave a longer trace: a
metadata store miss dirties the line, a data miss copies it into a victim
write-back, the back-invalidate is accepted while the miss waits for the
victim's credit, and the credit returns before the answer is formed.

Testbench runs
==============

Each trace is a port run of the top-level testbench (``make bench-ports``),
with the L2 model's check of a request presented after its line's
back-invalidate was accepted and before the credit of its answer:

* ``binv_load_edge``: the line's clean copy in the other cache, dropped by
  the miss, with the back-invalidate presented at each cycle around the
  edge that loads the request, alone at request ready 100% and behind
  another miss at 40% and 20%; both directions, 310 cases.
* ``binv_victim_wait``: the line's dirty copy in the other cache, copied into
  a victim write-back, with spacings of 8 to 40 cycles, write-back credit
  delays of 1, 6 and 14 cycles and the engine idle or busy, so that the
  victim's last credit falls between the acceptance and the answer; both
  directions, 396 cases.

Each was run on the root RTL and on three copies: the RTL of 7c09883
(releases 1.0 and 1.1), a copy of the root RTL with ``line_probed`` held at
0 (no wait) and a copy without the low ready before a load (the
``!binv_ready`` term of the load and the request term of the ready). The
simulator gave:

=====================  ==========  ==================  ===================  ==================
Run                    Root RTL    7c09883             no wait              no low ready
=====================  ==========  ==================  ===================  ==================
``binv_load_edge``     pass        fails, 2590, 2593   fails, 1036, 1048    fails, 2926, 2927
``binv_victim_wait``   pass        fails, 4087, 4090   fails, 1574, 1594    fails, 4398, 4399
``binv_request``       pass        fails               fails, 4167, 4176    fails, 6365, 6366
=====================  ==========  ==================  ===================  ==================

The figures are the cycles of the acceptance and of the request. Each
failure reads, for instance::

   BENCH FAIL: L2 request for line 0x25a004140 presented at cycle 1594, after
   its back-invalidate was accepted at cycle 1574 and before the credit of
   its answer returned (test binv_victim_wait)

On the root RTL all nine port runs pass, and the twelve runs of the bench
pass in the simulator.

The new runs met a case that the L2 model's check of a taken request got
wrong. A request was loaded at edge 17638, its line's back-invalidate was
accepted at 17639 and answered with kind 2 at 17653, and the L2 model, with
request ready at 20%, took the request at 17657, before the credit of that
answer had returned. Interface Specification, section 5.5, allows this: a
request already on the pins at the acceptance is not withdrawn. The check
now lets an answer through when its line's request stood on the pins at the
acceptance; victim write-backs are still checked.

Not checked
===========

* The model accepts a back-invalidate at any step except between a pick and
  its loading edge. It leaves out the other reasons for which
  ``l2_binv_ready`` is low, the limit on accepted back-invalidates whose
  answers have not yet left, and the bound on how often waiting requests hold
  ready low. The testbench's ready check holds that bound; its branch for
  two low cycles in a row has not been seen to fail (run 23).
* The model's pick sees every acceptance up to the edge before. That the RTL
  does the same, through ``line_probed`` and the guard on a load in the cycle
  after an acceptance, is exercised by the runs, not proved; no copy without
  that guard was run.
* Neither new run tells the two mends apart, since each fails on both
  copies. Each run stops at its first failure, so a copy shows only its
  first failing case.
* ``binv_victim_wait`` starts at a spacing of 8 cycles, since with less the
  engine drops the copy before the miss reads its tags; shorter spacings are
  left to ``binv_request``. The window counts that the runs print are
  worked out from the port timing and credit counts, not from state inside
  the block.
* The sign-off bench and gatesim checks do not run the port runs, and no
  check runs them on the netlists (signoff/pending).
