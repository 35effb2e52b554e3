=====================================
Vallenar-LSU Interface Specification
=====================================

1 Design
========

Vallenar-LSU is the load/store unit of one application processor core. Two
load pipes and one store pipe arrive from address generation with a virtual
and a physical address each. The block serves them from a 32 KB data cache and
a 16 KB metadata cache, checks every access against the metadata byte of its
16-byte granule, and returns load data with a fault code. Misses and
write-backs go to the L2 over a credited link. A register ring on its own
clock carries the configuration and the fault counters.

This document states what is seen at the ports and registers. The internal
organization is given in the Vallenar-LSU Specification. The block is the
same in all eight places on the chip and has no strap.

1.1 Parameters
--------------

The following constants are used throughout this document. Each is given
here only, and the sections below refer to it by name.

=====================  =========  =============================================
Name                   Value      Meaning
=====================  =========  =============================================
``SQ_DEPTH``           17         store-queue entries (RTL parameter, 17 to 40,
                                  fixed after trial synthesis)
``SCAN_CHAINS``        16         scan chains (RTL parameter)
``WAIT_SLOTS``         16         waiting slots for loads that cannot finish
``MISS_ENTRIES``       8          miss buffer entries, one L2 request id each
``FILL_CREDITS``       4          fill beats the L2 may send without a credit
                                  return, after each ``rst_n``
``WB_CREDITS``         4          write-back beats the block may send without
                                  a credit return, after each ``rst_n``
``HIT_LATENCY``        6          ``clk`` cycles from a load's acceptance to
                                  its response, for a hit
``LATENCY_BOUND``      7          largest hit latency allowed, for every bank
``DRAIN_AGE``          16         cycles after which a waiting store drain
                                  wins over loads
``PIPE_AGE``           16         cycles after which a pipe that keeps losing
                                  banks wins over the other pipes
``RESET_MIN``          60 ns      shortest low time of ``rst_n`` and of
                                  ``ring_rst_n``
``SYNC_STAGES``        3          flip-flops in every synchronizer
``MIRROR_LAG``         16         ``ring_clk`` periods by which a fault counter
                                  read may lag the ``clk`` count
``RESET_READY``        32         ``ring_clk`` periods from the later release
                                  of the resets until the pipes are ready,
                                  with caches empty
=====================  =========  =============================================

2 Conventions
=============

Every port except the ring and the scan ports belongs to ``clk``. A transfer
on a valid/ready pair takes place at a rising edge of its clock where both
are high, and the request is then accepted. The L2 request is the one
exception (section 5.1). Inputs are sampled at rising edges only. Every
``clk`` input goes straight to a flip-flop, and every output is driven from
a flip-flop of its clock domain, so no output depends combinationally on an
input. The Vallenar-LSU Specification, section 5.4, lists these registers.

A request accepted at an earlier edge is older than one accepted at a later
edge. Among requests accepted at one edge the order is load pipe 0, load
pipe 1, store pipe. This is the program order of the block. Replays inside
the block do not change it.

Data is little-endian. Byte ``i`` of a 64-bit data field is bits
``8i+7:8i``. A 256-bit beat carries byte ``i`` of its half line in bits
``8i+7:8i``.

Addresses are 48-bit virtual (``va``) and 40-bit physical (``pa``). The
neighbor translates with 4 KB pages, so ``pa[11:0]`` must equal
``va[11:0]``. A line is 64 bytes and a granule 16 bytes. Link addresses
carry ``[39:6]`` of a physical line address.

3 Ports
=======

Every wide interface is on the north edge, in the order of the tables below
from west to east. The ring and scan ports are on the west edge. Within an
interface, signals follow the table order with bit 0 westmost.

3.1 Load pipes
--------------

Load pipe 0 has the following ports. Load pipe 1 is the same with the prefix
``lp1_``.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``lp0_req_valid``     in   1      a load is presented
``lp0_req_id``        in   8      tag returned with the response
``lp0_req_va``        in   48     virtual address
``lp0_req_pa``        in   40     physical address
``lp0_req_size``      in   2      log2 of the size in bytes (1, 2, 4, 8)
``lp0_req_signed``    in   1      sign-extend the loaded value
``lp0_req_ready``     out  1      a load presented now is accepted
``lp0_resp_valid``    out  1      a response is on the port
``lp0_resp_id``       out  8      ``id`` of the load that completes
``lp0_resp_data``     out  64     loaded value, extended to 64 bits
``lp0_resp_fault``    out  3      fault code (section 4.4)
====================  ===  =====  ============================================

3.2 Store pipe
--------------

The store pipe has the following ports. It has no response port.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``sp_req_valid``      in   1      an operation is presented
``sp_req_op``         in   2      operation (section 4.5)
``sp_req_id``         in   8      tag of the operation, not returned
``sp_req_va``         in   48     virtual address
``sp_req_pa``         in   40     physical address
``sp_req_size``       in   2      log2 of the size in bytes (1, 2, 4, 8)
``sp_req_data``       in   64     store data or metadata bytes
``sp_req_ready``      out  1      an operation presented now is accepted
====================  ===  =====  ============================================

3.3 L2 request and back-invalidate
----------------------------------

The L2 request and back-invalidate ports are listed below.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``l2_req_valid``      out  1      a line request is presented
``l2_req_id``         out  3      miss buffer entry, 0 to 7
``l2_req_addr``       out  34     physical line address ``[39:6]``
``l2_req_ready``      in   1      the L2 accepts a request in the next cycle
``l2_binv_valid``     in   1      a back-invalidate is presented
``l2_binv_addr``      in   34     physical line address ``[39:6]``
``l2_binv_ready``     out  1      the block accepts the back-invalidate
====================  ===  =====  ============================================

3.4 Fill
--------

The fill channel is credited and has no ready. Its ports are these.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``l2_fill_valid``     in   1      a fill beat is on the port
``l2_fill_id``        in   3      ``l2_req_id`` of the request it answers
``l2_fill_beat``      in   1      0 for bytes 0 to 31, 1 for bytes 32 to 63
``l2_fill_error``     in   1      the L2 could not supply the line
``l2_fill_data``      in   256    half line
``l2_fill_credit``    out  1      one-cycle pulse returning one fill credit
====================  ===  =====  ============================================

3.5 Write-back
--------------

The write-back channel is credited and has no ready. Its ports are these.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``l2_wb_valid``       out  1      a write-back beat is on the port
``l2_wb_kind``        out  2      kind of write-back (section 5.3)
``l2_wb_addr``        out  34     physical line address ``[39:6]``
``l2_wb_beat``        out  1      0 for bytes 0 to 31, 1 for bytes 32 to 63
``l2_wb_data``        out  256    half line
``l2_wb_credit``      in   1      one-cycle pulse returning one write-back
                                  credit
====================  ===  =====  ============================================

3.6 Register ring
-----------------

The ring ports are on ``ring_clk``. The output port carries the same fields
as the input.

====================  ===  =====  ============================================
Port                  Dir  Width  Function
====================  ===  =====  ============================================
``ring_in_valid``     in   1      a packet arrives
``ring_in_write``     in   1      1 for a write, 0 for a read
``ring_in_addr``      in   12     hop count ``[11:8]``, register ``[7:0]``
``ring_in_data``      in   32     write data, or read data of an earlier node
``ring_out_valid``    out  1      a packet leaves
``ring_out_write``    out  1      as ``ring_in_write``
``ring_out_addr``     out  12     as ``ring_in_addr``, hop count updated
``ring_out_data``     out  32     as ``ring_in_data``, or the read value
====================  ===  =====  ============================================

3.7 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. ``clk`` and ``rst_n`` lie
on the north edge between the store pipe and the L2 request. The others are
on the west edge.

==============  ===  ===============  =========================================
Port            Dir  Width            Function
==============  ===  ===============  =========================================
``clk``         in   1                core clock, 1.2 GHz
``rst_n``       in   1                reset of the ``clk`` domain, active low,
                                      asynchronous
``ring_clk``    in   1                ring clock, 100 MHz, asynchronous to
                                      ``clk``
``ring_rst_n``  in   1                reset of the ``ring_clk`` domain, active
                                      low, asynchronous
``scan_en``     in   1                scan shift enable, also the test enable
                                      of every clock gate
``scan_in``     in   ``SCAN_CHAINS``  chain inputs
``scan_out``    out  ``SCAN_CHAINS``  chain outputs
==============  ===  ===============  =========================================

Chains 0 to 14 hold ``clk`` flip-flops and chain 15 holds the ``ring_clk``
flip-flops. Scan is inserted after synthesis. In the RTL ``scan_in`` is not
read and ``scan_out`` is 0. In functional operation ``scan_en`` and
``scan_in`` must be held at 0.

4 Load and store pipes
======================

4.1 Handshake
-------------

``lp0_req_ready``, ``lp1_req_ready`` and ``sp_req_ready`` are registered and
do not depend on the valid inputs. A request that is presented while ready is
low is not accepted, and the neighbor may keep, change or withdraw it. The
block places no stability rule on the request fields.

A load pipe's ready is high in a cycle only if the free waiting slots cover
every accepted load that could still need one, plus two for each cycle in
which both pipes could still be accepting before a lowered ready takes
effect. Because ready is registered, those counts are taken one cycle ahead.
An accepted load is therefore never dropped, and every accepted load returns
exactly once. Ready may also be low in a cycle that the pipe reserves for a
replay, while the block is in reset, during a commit or flush (section 6.3),
until the configuration has landed after a reset (section 7), and for three
cycles whenever the miss buffers read or write the tag copies (a miss's tag
read, a fill's installation, a back-invalidate's probe, a flush step). In
those three cycles all three readies are low together.

``sp_req_ready`` is low while fewer than four store-queue entries are free,
so the queue holds at most ``SQ_DEPTH`` - 1 operations. A store-pipe
operation is never dropped for lack of space.

With every access a hit and no bank conflict, all three readies stay high
and the block accepts two loads and one store-pipe operation in every cycle.

4.2 Sizes, alignment and data
-----------------------------

An access covers ``bytes = 1 << size`` bytes starting at ``va``. An access
with ``va[2:0] + bytes > 8`` crosses an 8-byte boundary and is misaligned. It
is not performed and has fault code 3. Every other access lies within one
granule and needs one metadata byte.

A load returns the byte at ``va`` in bits ``7:0`` of ``resp_data`` and the
following bytes above it. The value is zero-extended to 64 bits, or
sign-extended from bit ``8 * bytes - 1`` when ``req_signed`` is 1. A load
with a fault code other than 0 returns data 0.

A store writes byte ``i`` of ``sp_req_data`` (bits ``8i+7:8i``) to address
``va + i`` for ``i`` below ``bytes``. The remaining bits of ``sp_req_data``
are ignored.

4.3 Shadow address, metadata byte and check
-------------------------------------------

The metadata byte of a granule lies at the shadow address

   ``sa = (va[47:4] + shadow_base) mod 2^40``

which is a physical address. ``shadow_base`` is 4 KB aligned, so
``sa[11:0] = va[15:4]``. Addresses that differ only in ``va[47:44]`` share
their metadata byte.

The metadata byte has the format below.

======  ==========  ===========================================================
Bits    Name        Meaning
======  ==========  ===========================================================
7       valid       the granule is addressable
6:5     (unused)    ignored
4:0     count       number of addressable leading bytes of the granule, 0 to 16
======  ==========  ===========================================================

An access passes its check when ``valid`` is 1 and
``va[3:0] + bytes <= count``. A count above 16 acts as 16. When
``check_enable`` is 0 the check is not made, codes 1 and 2 are never given,
and no metadata line is fetched for a load or a store.

4.4 Fault codes
---------------

A load response carries one of the following codes. A dropped store-pipe
operation is counted under the same code (section 6.2).

====  ================  =====================================================
Code  Name              Cause
====  ================  =====================================================
0     none              the access passed
1     unaddressable     ``valid`` of the metadata byte is 0
2     out of bounds     ``va[3:0] + bytes > count``
3     misaligned        the access crosses an 8-byte boundary, or a shadow
                        write crosses a 64-bit metadata word
4     bus error         the fill of the access's data line, or of its
                        metadata line, had ``l2_fill_error``
====  ================  =====================================================

When more than one cause applies, the code is chosen in the order 3, 4, 1, 2.
Codes 5 to 7 are not used.

4.5 Store-pipe operations
-------------------------

``sp_req_op`` selects one of the operations below. None of them has a
response.

====  ================  =====================================================
Op    Name              Effect
====  ================  =====================================================
0     store             writes ``bytes`` data bytes at ``pa`` if its check
                        passes, as a load of the same bytes would be checked
1     shadow write      writes ``bytes`` metadata bytes, one per granule
2, 3  illegal           dropped and counted in ``FAULT_ILLEGAL_OP`` alone,
                        whatever their address and size
====  ================  =====================================================

A shadow write with size ``s`` writes byte ``i`` of ``sp_req_data`` as the
metadata byte of the granule at ``va[43:4] + i``, for ``i`` below ``2^s``.
``va[3:0]`` is ignored. The bytes must lie in one 64-bit metadata word. A
shadow write with ``va[6:4] + bytes > 8`` is misaligned, dropped and counted
as code 3. A shadow write is not checked against metadata.

A store that fails its check, a store whose first fill of its line returns
an error, and a shadow write whose first fill of its metadata line returns an
error are dropped and counted under their fault code. A store that fails its
check is dropped without a fetch of its data line, so it counts under code
1, 2 or 3 even when that line's fill would fail. A store or shadow write that
has held its line and lost it is kept through a failed refetch (section 5.2).
A store's check uses the metadata byte as older shadow writes leave it,
including those still in the store queue.

4.6 Responses and latency
-------------------------

A load's response leaves on the pipe that accepted it, with the same
``id``. Each pipe gives at most one response a cycle. The block places no
rule on the reuse of an ``id``, and loads on one pipe may complete out of
order.

A load accepted at rising edge ``n`` that hits in both caches, meets no bank
conflict and overlaps no older store-pipe operation still being checked has
its response sampled at edge ``n + HIT_LATENCY``. This holds for every bank.
No hit may take longer than ``LATENCY_BOUND`` cycles. A load that cannot
finish in its pass waits in a waiting slot and completes later.

A dirty line that leaves the cache, by an eviction or in the answer to a
back-invalidate, is read from the banks in one cycle. That read delays at
most one load on each pipe. A load that it delays, with no other load
waiting, has its response sampled at edge ``n + 18``.

4.7 Memory order
----------------

The block keeps program order for its own operations. A load returns, for
each byte, the value written by the youngest older store that passed its
check, or else the value of the memory. It is checked against the metadata
byte as left by the youngest older shadow write that was not dropped, or else
the metadata byte in memory. Stores that fail their check, younger stores and
younger shadow writes have no effect on it.

The memory is the physical memory behind the L2, with the block's own stores
and shadow writes applied in program order. Another core can change a line
only after the block has answered a back-invalidate for it. A load that is
accepted before such a change and completes after it may see the line before
or after the change.

A store or shadow write that a load has seen is never lost, except by a
reset of the ``clk`` domain (section 7). In particular,
one that has passed its check and lost its line to an eviction or a
back-invalidate stays queued through every failed refetch of the line and is
applied once a fill succeeds, so a younger load never returns the value from
before it. While the L2 fails the refetch, loads of those bytes wait or
return code 4, and younger store-pipe operations wait behind the entry.

Ordinary stores to shadow memory are ordered against checks, and shadow
writes against loads of the same physical bytes, only through a commit or
flush (section 6.3). Between two such points their order is free. Software
therefore writes shadow memory with shadow writes, or with stores while
checking is disabled.

5 L2 link
=========

5.1 Requests
------------

A request asks for one line with an exclusive grant. The L2 states its
readiness one cycle ahead, because the block registers ``l2_req_ready``
before it uses it. A request is accepted at a rising edge where
``l2_req_valid`` is high and ``l2_req_ready`` was high at the rising edge
before. An L2 that drives ``l2_req_ready`` high in a cycle must therefore
take a request presented in the next cycle, and it lowers ready one cycle
before it runs out of room. Once ``l2_req_valid`` is high, the block holds it
and the request fields stable until the request is accepted. ``l2_req_id``
names a miss buffer entry, and the block does not use an ``id`` again until
both beats of its fill have arrived.

The block requests a line only when no copy of that physical line is held in
either cache, none is in a write-back whose last credit has not returned, and
no other request for it is outstanding. A miss in one cache first probes the
other cache for the same physical line and writes back (if dirty) or drops
that copy, waiting for the credit of its last beat. For a metadata line the
physical address is computed from its tag and the current ``shadow_base``.

5.2 Fills
---------

Each request is answered by exactly two fill beats with its ``id``, beat 0
first and then beat 1. A beat may come from the cycle after its request was
accepted. Beats of other fills may come between them. The L2 holds
``FILL_CREDITS`` credits after each ``rst_n``, spends one for every beat it
sends, and sends a beat only while it holds a credit. The block
returns one credit per ``l2_fill_credit`` pulse once the beat is written, and
returns credits in the order in which the beats arrived. The L2 can therefore
tell from the count of credits when the last beat of a grant is in the block.
The credit of a line's last beat is returned only once the line is valid in
the cache, with both beats written and its tags updated.

A fill with ``l2_fill_error`` on either beat is not installed, and its
credits return once both beats have been taken. Every load waiting for it
returns code 4, and so may a load of that line accepted before the credit of
its last beat has returned. A store-pipe operation that waits for its first
fill of the line, or for the metadata line of its check, is dropped and
counted as code 4. No load has seen such an operation. A passed store or
shadow write that has held its line and lost it to an eviction or a
back-invalidate is kept instead (section 4.7). Each failed fill of its line
is counted as code 4, and the block requests the line again. A later access
to the line misses again.

5.3 Write-backs
---------------

The block holds ``WB_CREDITS`` credits after each ``rst_n``, spends one for
every beat it sends, and sends a beat only while it holds a credit. Each
``l2_wb_credit`` pulse returns one credit, which the block may spend from
the second cycle after the pulse on: the pulse is registered before it is
counted. A write-back beat has one of the kinds below.

====  =======================================  =====  ========================
Kind  Meaning                                  Beats  Data
====  =======================================  =====  ========================
0     eviction of a dirty line                 2      the line
1     answer to a back-invalidate, dirty line  2      the line
2     answer to a back-invalidate, no data     1      0, ``l2_wb_beat`` = 0
3     not used
====  =======================================  =====  ========================

Kind 2 means that the block did not hold the line, or held it clean and has
dropped it. Write-back lines, evictions and answers alike, are sent one at a
time in the order in which they were formed, beat 0 first, and the beats of
two lines are not interleaved. Clean lines are dropped on eviction without a
write-back. A commit also writes dirty metadata lines back with kind 0 and
keeps them cached and clean (section 6.3), so a kind 0 write-back does not
tell the L2 that the block has dropped the line.

5.4 Back-invalidates
--------------------

Once ``l2_binv_valid`` is high, the L2 holds it and ``l2_binv_addr`` stable
until the block accepts it. A back-invalidate probes both caches. In the data
cache it drops the line at that address. In the metadata cache it drops the
line whose physical address, from its tag and the current ``shadow_base``,
equals the address, and every line of another ``asid`` in the same set. It is
answered once on the write-back channel, with kind 1 if a dropped line was
dirty and kind 2 otherwise. Answers leave in the order in which their
back-invalidates were accepted.

``l2_binv_ready`` falls one cycle after an acceptance, so the block may
accept a second back-invalidate in the cycle after the first, and ready then
stays low until the block has placed both answers in write-back lines.
Answers wait there for write-back credits, so at most four back-invalidates
are accepted whose answers have not yet left. It is also 0 while the ``clk``
domain is in reset, until its first configuration has landed after ``rst_n``
(section 7), and in the one cycle of a commit or flush that switches the
configuration (section 6.3). It may also be 0 while earlier answers wait for
write-back credits.

``l2_binv_ready`` is also 0 in the cycle before the block loads a new request
onto the request pins, so that no back-invalidate is accepted at the edge at
which a request appears. While requests wait, this holds ready low in at most
every other cycle, and ready is never held low for longer to wait for a
request. It is never held low to wait for a fill or a pipe.

5.5 Link rules
--------------

The L2 must keep the following rules. The testbench's L2 model keeps them
and checks the block's side.

#. The L2 starts each ``rst_n`` with ``FILL_CREDITS`` fill credits and sends
   fill beats only for an outstanding request, two per request.
#. The L2 sinks write-back beats and returns their credits without waiting
   for any request or fill, in the order in which the beats arrived.
#. A returned write-back credit orders its beat ahead of every request that
   the L2 accepts later.
#. The L2 back-invalidates a line that it granted to the block only after it
   has received the credit of that grant's last fill beat.
#. The L2 sends at most one back-invalidate for a line until it has received
   the answer.
#. The far end of the link is reset with ``rst_n``.
#. The L2 takes a request at the edge after any cycle in which it drove
   ``l2_req_ready`` high.

From rule 4, a back-invalidate for a line whose miss is outstanding with no
beat received means that the L2 served another core first. The block answers
it at once with kind 2, and the fill follows later.

From the edge at which it accepts a back-invalidate, the block presents no
new request for that line until the credit of the answer's last beat has
returned. A request that is already on the pins in the cycle before the
acceptance is not withdrawn, the back-invalidate is answered with kind 2, and
the fill follows.

The block never waits for a fill before it answers, and it requests a line
only after its dirty victim has been copied into a write-back line, so a fill
never waits for a write-back credit.

6 Register ring
===============

6.1 Packets
-----------

A packet holds the fields of section 3.6 and moves one node per
``ring_clk`` cycle. The node registers every packet and forwards it on
``ring_out_*`` in the next cycle with the hop count decremented by one,
modulo 16. A packet whose hop count is 0 on arrival is served by this node.
A write updates the register, and a read replaces the data with the
register's value. A served packet is forwarded as well, with hop count 15.
``ring_in_addr[1:0]`` is ignored. Writes to unmapped registers are ignored
and reads of them return 0. While the ``ring_clk`` domain is in reset,
packets are dropped and ``ring_out_valid`` is 0.

6.2 Register map
----------------

The registers below are in the ``ring_clk`` domain. Bits not listed read 0
and ignore writes.

======  ====================  =====  ===========  =====================================
Addr    Name                  Type   Reset        Contents
======  ====================  =====  ===========  =====================================
0x00    ``ID``                RO     0x4C535501   block identifier
0x04    ``CTRL_STAGE``        RW     1            bit 0: ``check_enable``, staged
0x08    ``BASE_STAGE``        RW     0            bits 27:0: ``shadow_base[39:12]``,
                                                  staged
0x0C    ``ASID_STAGE``        RW     0            bits 15:0: ``asid``, staged
0x10    ``COMMIT``            W/R    0            write bit 0 = 1: apply the staged
                                                  values. Read bit 0: commit busy
0x14    ``FLUSH``             W/R    0            write bit 0 = 1: write back and
                                                  invalidate the metadata cache, and
                                                  the data cache too if bit 1 = 1.
                                                  Read bit 0: flush busy
0x18    ``CTRL``              RO     1            bit 0: active ``check_enable``
0x1C    ``BASE``              RO     0            bits 27:0: active
                                                  ``shadow_base[39:12]``
0x20    ``ASID``              RO     0            bits 15:0: active ``asid``
0x24    ``STATUS``            RO     0            bit 0: configured, bit 1: commit
                                                  busy, bit 2: flush busy
0x28    ``FAULT_UNADDR``      RO/WC  0            operations dropped with code 1
0x2C    ``FAULT_BOUNDS``      RO/WC  0            operations dropped with code 2
0x30    ``FAULT_MISALIGN``    RO/WC  0            operations dropped with code 3
0x34    ``FAULT_BUS``         RO/WC  0            operations dropped with code 4,
                                                  and failed refetches of kept
                                                  operations (section 5.2)
0x38    ``FAULT_ILLEGAL_OP``  RO/WC  0            operations dropped as op 2 or 3
======  ====================  =====  ===========  =====================================

The fault counters count dropped store-pipe operations, one count each under
its highest-priority code. ``FAULT_BUS`` also counts each failed refetch fill
of a kept operation, once for every operation that waits for the fill. They are 32 bits wide, count in ``clk``, saturate
at 0xFFFFFFFF and are mirrored to ``ring_clk``. A read returns the ``clk``
count as it was at most ``MIRROR_LAG`` ``ring_clk`` periods earlier. A write
of any value clears the counter once the write has crossed to ``clk``. A
count made in the same window as the clear may be kept or lost.

``CTRL``, ``BASE`` and ``ASID`` are valid while ``STATUS`` bit 0 is 1. After
a commit or flush, they show the new values once its busy bit reads 0.

6.3 Commit and flush
--------------------

``check_enable``, ``shadow_base`` and ``asid`` take effect only through a
commit, a flush or a reset. A commit applies the staged values as they stand
when the ``COMMIT`` write is served. Staged writes made later wait for the
next commit. A write to ``COMMIT`` or ``FLUSH`` while ``STATUS`` bit 0 is 0 or
bit 1 or 2 is 1 is ignored, so software waits for the busy bits to clear.

A commit runs these steps in the ``clk`` domain:

#. ``lp0_req_ready``, ``lp1_req_ready`` and ``sp_req_ready`` fall. No other
   port stops, and back-invalidates are accepted and answered throughout.
#. Every accepted load completes, and the store queue and miss buffers drain.
#. Every dirty metadata line is written back with kind 0.
#. For a flush, or for the apply that follows a ring reset, the whole
   metadata cache is invalidated. A flush with bit 1 also writes back every
   dirty data line and invalidates the data cache.
#. ``check_enable``, ``shadow_base`` and ``asid`` switch together in one
   cycle, and ``l2_binv_ready`` is 0 in that cycle only.
#. The three readies rise again.

Requests accepted before the readies fell are completed under the old values,
and requests accepted after they rise use the new ones. A flush ends with the
same switch, so staged values written before the ``FLUSH`` write take effect
with it. Metadata lines of an earlier ``asid`` stay cached and clean after a
commit. Software must flush the metadata cache before it gives an ``asid``
that is in use a new ``shadow_base``, and can apply the new value with that
flush.

7 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is
synchronized into both clock domains with ``SYNC_STAGES`` flip-flops. Every
flip-flop resets synchronously, so both clocks must run while either reset is
low. Each reset must stay low for at least ``RESET_MIN``, alone or together
with the other.

A domain enters reset by the fourth rising edge of its clock after a reset
falls. From then on its valids, readies and credit pulses are 0. A transfer
accepted before that edge is discarded by the reset with the rest of the
state. A domain leaves reset between the third and fifth rising edge of its
clock after the reset rises. A packet or request presented in that window may
be dropped or served, and the pipes stay not ready beyond it (below).

The effect of each reset alone is given below. Either reset also resets both
halves of every crossing between the domains, so no transfer between the
clocks is left half done. A transfer caught by a reset is either completed
before it or discarded.

===============  ==============================================================
Reset            Effect
===============  ==============================================================
``rst_n``        The ``clk`` domain is reset. Both caches become invalid and
                 dirty data is lost. Accepted loads do not return, and queued
                 stores and shadow writes are lost. The fault counters become
                 0. Credits restart at ``FILL_CREDITS`` and ``WB_CREDITS``,
                 since the L2 end is reset with the same signal. The ring
                 registers keep their values and the ring keeps forwarding
                 packets. After the release, the ``clk`` domain takes the
                 staged values as its configuration. ``STATUS`` bit 0 reads 0
                 from the fourth ``ring_clk`` edge after ``rst_n`` falls until
                 the staged values have landed. Until then the three pipe
                 readies and ``l2_binv_ready`` stay 0, and no fill credit is
                 returned.
                 The pipes are ready within ``RESET_READY`` ``ring_clk``
                 periods after the later reset release.
``ring_rst_n``   The ``ring_clk`` domain is reset and the ring registers take
                 their reset values. The ``clk`` domain is not reset. It keeps
                 its caches and its active configuration and runs the commit
                 sequence of section 6.3: accepted loads complete, the store
                 queue drains, dirty metadata lines are written back under
                 the old ``shadow_base``, the whole metadata cache is
                 invalidated, and only then do the reset values take effect.
                 Back-invalidates are served throughout, except in the switch
                 cycle. The data cache keeps its lines and the fault counters
                 keep their counts. A commit or flush under way when
                 ``ring_rst_n`` falls either completes with its own switch,
                 after which requests may be accepted under its values until
                 the apply's switch, or is merged into the apply's one switch.
both             Both domains are reset. After the release the configuration
                 is the reset values of section 6.2.
===============  ==============================================================

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, only the results are checked,
and they follow program order (section 4.7).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two loads in one cycle
     - ``lp0`` is older than ``lp1``, and both are older than the store-pipe
       operation of that cycle, which neither of them sees.
   * - Requests in one cycle to the same bank and the same row
     - They share one read. Each pipe gets its own word and metadata byte, and
       every hit among them completes in ``HIT_LATENCY`` cycles.
   * - Requests in one cycle to the same bank and different rows
     - One wins and the others replay later. Among the pipes, ``lp0`` wins
       over ``lp1`` over the store pipe, except after a run of losses. A
       pipe's run starts when it loses a bank and goes on while each further
       loss comes within ``PIPE_AGE`` cycles of the one before. From
       ``PIPE_AGE`` cycles after the first loss of its run until
       ``PIPE_AGE`` + 1 cycles after the last, the pipe wins over every pipe
       that is not in the same state, and among pipes in that state the
       order above holds. A request that loses its bank and returns within
       ``PIPE_AGE`` cycles of each loss is therefore granted at its first
       return at least ``PIPE_AGE`` cycles after its first loss, unless the
       miss buffers, a macro's write cycle, a drain that has waited
       ``DRAIN_AGE`` cycles or a pipe ahead of it in that state takes the
       bank. A load that loses its bank to other pipes' requests on other
       rows, with nothing else in its way, replays 12 cycles after each loss
       and so completes within 30 cycles of its acceptance. Where the store
       drain and fill writes stand in that order is free, except that a
       drain that has waited ``DRAIN_AGE`` cycles wins over loads. The order
       of completion is free, and the results follow program order.
   * - Load after an older store or shadow write to its bytes or granule, in
       any later cycle including the next
     - The load takes each byte from the youngest older store and its
       metadata byte from the youngest older shadow write. If such an entry
       has not finished its check, the load waits for it. A store or shadow
       write that fails is not seen.
   * - Store after an older shadow write to its granule
     - The store is checked against the metadata byte that the shadow write
       leaves.
   * - Load that misses, then a younger store or shadow write to its bytes or
       granule
     - The younger entry does not drain until the load has completed, and the
       load returns the value before it.
   * - Two misses to one line, or from both caches to one physical line
     - The block sends one request at a time for a physical line. The second
       miss merges or waits.
   * - Miss to a line still in a write-back, or whose back-invalidate has
       been accepted
     - The request waits until the credit of that line's last beat has
       returned, except a request already on the pins before the
       acceptance (section 5.5).
   * - Misses that need a victim in one set
     - Each victim way is reserved once picked. A miss to a set whose ways
       are all reserved waits. A store queued for a victim line is applied
       after the line is fetched again.
   * - Back-invalidate for a line with an outstanding miss and no beat
       received
     - Answered at once with kind 2. The fill follows and is installed.
   * - Back-invalidate for a line in a write-back line, or picked as a
       dirty victim and not yet copied into one
     - Answered with kind 2 after the last beat of the eviction, also when
       the miss picks the line while the back-invalidate waits for the tag
       port.
   * - Back-invalidate for a line with queued stores or shadow writes
     - The line is dropped (kind 1 if dirty, else kind 2). The queued entries
       fetch it again and are applied in program order.
   * - Refetch of a line for a queued store or shadow write that has
       passed its check and has held the line, and the fill fails
     - The entry is kept and counted in ``FAULT_BUS``, and the line is
       requested again when the entry is the head of the queue, as often as
       the fill fails. Loads that merge into a failed fill return code 4,
       and later loads of the bytes see the entry once a fill succeeds.
       Entries of the same line that wait for their first fill are dropped
       and counted as code 4 (section 5.2).
   * - Back-invalidate for a line that waiting loads need
     - A waiting slot that has captured its data word and metadata byte from
       the fill keeps them, and the load completes without the line.
   * - Write-back credits at zero
     - Evictions and answers wait. Misses that need a dirty victim wait
       before they request. Hits and fills continue, and
       ``l2_binv_ready`` may fall until credits return.
   * - Fill credits at zero (held by the block)
     - The L2 waits. The block returns each credit as its buffer frees, the
       last beat of a line once the line is valid.
   * - Ring write to a staged register during traffic
     - No effect until the next commit or flush.
   * - Commit or flush during traffic
     - Section 6.3. Requests accepted before the readies fall complete under
       the old configuration.
   * - Back-invalidate during a commit or flush
     - Accepted and answered, except in the switch cycle.
   * - Fault counter clear during drops
     - A drop in the same crossing window may be counted or lost.
   * - Ordinary store to shadow memory and a check of that byte, or a shadow
       write and a load of the same physical bytes
     - Order free until a commit or flush lies between them.
   * - Reset during a transfer between the clocks
     - The transfer completes before the reset or is discarded. After
       ``rst_n`` the configuration is the staged values. After
       ``ring_rst_n`` it is the reset values.
