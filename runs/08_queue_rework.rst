=====================================================
Run 08: store queue and miss buffers cut and pipelined
=====================================================

Run 07 placed the full design at -515 ps with 145,129 to 180,422 synthesized
cells. The worst paths were priority chains over the queue entries and the
miss-buffer decision logic, and almost every register cost three cells: the
flip-flop, an inverter on ``QN`` and a hold multiplexer with its reset.

Changes
=======

The miss buffers derive their fill-pending ways from the eight entries
instead of 768 stored bits, read a dirty bit once per drop, compare drop
lines when an address is written, rebuild a waiting slot's shadow line from
its address and the base, and keep line, word, beat and slot fields behind
clock gates without reset. Their decision, capture, staging, replay and
probe paths start from registers or one-hot selects.

The store queue takes its drain, retire and miss picks from parallel sums and
one-hot selects, holds a late fill in each entry, keeps only the word each
entry writes, and checks a drain plan against the waiting loads one stage
ahead of the selection. The pipe front loads its input register under ready,
so its clock gate no longer waits for an input pin. A waiting load's mark
that the head has passed counts as having no older entry, which removed a
wrong forward that a full lap of the queue caused.

Figures
=======

Both placements are at ``SQ_DEPTH`` 10, SS, with scan flip-flops, clock
gates, 5% derate and 25 ps uncertainty. The second column is the RTL of
commit 4bffea6, the third adds the store-queue commit d89943f.

======================  ============  ============  ============
Figure                  Run 07        4bffea6       d89943f
======================  ============  ============  ============
synthesized cells       145,129       123,430       126,467
miss buffers (units)    73,788        54,333        54,208
store queue (units)     24,950        22,069        20,840
placed cells            186,788       151,767       153,353
utilization             66.4%         64.9%         65.2%
setup WNS (ps)          -618.5        +0.1          -34.9
setup TNS (ps)          -899,583      0.0           -674.1
hold WNS (ps)           -31.6         -35.5         -29.2
SLVT share              14.4%         17.4%         16.4%
======================  ============  ============  ============

The worst placed path of the last build runs from ``u_front_lp0.c1_set``
through the arbiter into the tag macro of load pipe 0 (-34.9 ps). Slack moved
by tens of picoseconds between placements one commit apart.

Depth
=====

With the rework the testbench showed that a depth of 10 no longer sustains
one store a cycle. The sustained workload and the shared-row run gave the
figures below (testbench at commit fd83d8c and later, Verilator).

=====  ===========================  ==============================
Depth  Hit accesses a cycle         Other runs
=====  ===========================  ==============================
10     below 3 (loads 18 cycles)    conflicts 1.669, miss_order fails
16     1.968                        not recorded
17     3.00                         credits_zero, full_queues fail
18     3.00                         random, credits_zero, commit fail
20     3.00                         all pass
24     3.00                         all pass
32     3.00                         all pass
=====  ===========================  ==============================

The entry lives 11 cycles and ready falls four entries early, which the
specification now derives. ``SQ_DEPTH`` was set to 17. The data faults at
17 and 18 are design faults that the timing of deeper queues hides. They are
listed in signoff/pending and were open when this record was written.

Not run: units synthesis after d89943f, and any stage after placement on
these builds.
