===========================
Vallenar-LSU Specification
===========================

1 Design
========

Vallenar-LSU is the bounds-checking load/store unit of a memory-safe
application processor core. Two load pipes and one store pipe arrive from
address generation, each with a virtual and a physical address. For every
access the block forms the shadow address of the granule, reads its metadata
byte, and checks offset plus length against it beside the data access. Loads
return data with a fault code. Stores and shadow writes are kept in program
order and forwarded to younger loads.

The block is one flat level, ``vallenar_lsu``, in ASAP7 at 1.2 GHz. It holds
about 140,000 synthesized cells and 30 ``fakeram7_64x256`` macros (64 rows of
256 bits, no write mask). It is hardened once and placed eight times on the
chip, with no per-instance parameter or strap. The behaviour at the ports and
registers is given in the Vallenar-LSU Interface Specification. This document
gives the organization, the pipeline, the floorplan and the clocking, and
derives their sizes and margins.

2 Targets
=========

The block is designed to the targets below.

==================================  =========================================
Target                              Value
==================================  =========================================
Core clock ``clk``                  0.8333 ns (1.2 GHz), half the DDR5-4800
                                    DRAM clock
Ring clock ``ring_clk``             10 ns, asynchronous
Scan shift                          10 ns on both clocks
Setup corner                        SS, 0.63 V, 100 C
Hold corners                        SS and FF
Derates                             5% on cells and nets, 10% on macros
Clock uncertainty                   25 ps setup, 8 ps hold
Pipe ports (abutted neighbor)       330 ps input, 300 ps output delay
L2 link ports (across the tile)     450 ps input and output delay
Ring ports                          4 ns input and output delay
Load hit latency                    at most 7 cycles, pin to pin, every bank
Hit throughput                      2 loads and 1 store a cycle
Starting utilization                62%
SLVT share                          at most 28% of cells
Signal layers                       M1 to M7
Power layers                        M8 and M9
Static IR drop                      at most 3% a rail
Cells                               about 85,000 planned, 141,900
                                    after trial synthesis (section 3.4)
==================================  =========================================

3 Organization
==============

3.1 Addresses
-------------

Virtual addresses (``va``) have 48 bits and physical addresses (``pa``) 40.
Lines are 64 bytes and granules 16 bytes. The shadow address of a granule is

   ``sa = (va[47:4] + shadow_base) mod 2^40``

a physical byte address. The ring keeps ``shadow_base`` 4 KB aligned, so
``sa[11:0] = va[15:4]``. The metadata bank and set therefore come from ``va``
with no carry, and the shadow add is needed only for miss requests and
write-backs. The shadow map covers ``va[43:0]``, since ``va[47:44]`` drops
out of the sum modulo 2^40.

The fields used to index the arrays are listed below.

=================  =========================  ==================================
Field              Bits                       Use
=================  =========================  ==================================
Data bank          ``pa[5:3]``                word of the line, one bank each
Data set           ``pa[11:6]``               row of the data and data-tag
                                              macros
Data tag           ``pa[39:12]``              28 bits
Metadata bank      ``va[9:7]``                ``sa[5:3]``, metadata word of the
                                              line
Metadata byte      ``va[6:4]``                ``sa[2:0]``, byte of the word
Metadata set       ``va[15:10]``              ``sa[11:6]``
Metadata tag       ``asid``, ``va[43:16]``    44 bits
=================  =========================  ==================================

3.2 Memories
------------

The 30 macros are organized as below. Valid, dirty, fill-pending and
replacement bits are flip-flops, so a reset clears them at once.

====================  ======  ==========================  ===================================
Array                 Macros  Instances                   256-bit row
====================  ======  ==========================  ===================================
Data bank 0 to 7      16      ``u_dbank<b>/u_lo``,        word ``b`` of ways 0 to 3
                              ``u_dbank<b>/u_hi``         (``u_lo``) or 4 to 7 (``u_hi``),
                                                          64 bits a way
Data tag              3       ``u_tag_<pipe>/u_dtag``     8 ways of 32 bits, 28 used
Metadata bank 0 to 7  8       ``u_mbank<b>/u_ram``        metadata word ``b`` of 4 ways
Metadata tag          3       ``u_tag_<pipe>/u_mtag``     4 ways of 64 bits, 44 used
====================  ======  ==========================  ===================================

The data cache is 32 KB, 8-way, with 64 sets (64 sets x 8 ways x 64 bytes).
Its set comes from the page offset, so a 4 KB page needs no alias handling.
The metadata cache is 16 KB, 4-way, with 64 sets, tagged by ``asid`` and
``va[43:16]``. Leaving ``va[47:44]`` out of the tag keeps one shadow line
from being cached under two tags. Each pipe has its own copy of both tag
arrays, and the three copies are written together.

The macros have no write mask. Every store, shadow write, fill and tag update
is therefore a read-modify-write of one row: the row is read, merged in the
bank's logic, and written in the next cycle, so the macro is busy for two
cycles. The ``u_lo`` and ``u_hi`` macros of a data bank are granted
separately, and writes to different macros overlap. Requests in one cycle to
the same bank and the same row share one read, and the bank returns a
separate word and byte select for each requester. Only requests to one bank
and different rows conflict.

Each macro is clocked through a clock gate of its own in its wrapper
``lsu_sram_64x256`` (instance ``u_gate``, an ``ICGx1_ASAP7_75t_L`` named
``u_icg``, which the clock tree stage moves to ``ICGx1_ASAP7_75t_SL`` as it
does every clock gate, section 10.2). The gate's enable is the wrapper's chip enable, the same net as
the macro's chip enable pin, and its test enable is ``scan_en``, as at every
other clock gate. A macro therefore sees a clock edge only in a cycle whose
chip enable is high, or in mode ``shift``, and an idle macro draws its idle
power (section 12.3). Its read data then holds through idle cycles. The design still reads it only in the cycle after an access, since
the macro's model makes it unknown after a cycle without chip enable, and
the testbench marks it unknown there. The gate's pins are connected as
follows.

========  ============================================================
Pin       Connection
========  ============================================================
``CLK``   ``clk``, on the early net of the macro clocks (section 10.2)
``ENA``   the wrapper's chip enable, also the macro's ``ce_in``
``SE``    ``scan_en``
``GCLK``  the macro's ``clk``, through the macro's clock buffer
          (``BUFx8_ASAP7_75t_SL``)
========  ============================================================

In the flat netlist the 30 gates are ``u_dbank<b>.u_lo.u_gate.u_icg``,
``u_dbank<b>.u_hi.u_gate.u_icg``, ``u_mbank<b>.u_ram.u_gate.u_icg``,
``u_tag_<pipe>.u_dtag.u_gate.u_icg`` and ``u_tag_<pipe>.u_mtag.u_gate.u_icg``,
with ``<pipe>`` one of ``lp0``, ``lp1`` and ``sp``.

3.3 Units
---------

The RTL has one module a file. Each unit below is written and tested as its
own module.

==============================  ========================  ==========================================
Unit                            Module                    Contents
==============================  ========================  ==========================================
Pipe front ends (3)             ``lsu_pipe_front``        input registers, shadow adder, bank decode
                                                          and request
Bank arbitration                ``lsu_bank_arbiter``      one row a macro a cycle among 5 requesters,
                                                          shared by every request to that row
Tag lookup (3)                  ``lsu_tag_lookup``        the pipe's two tag macros, 8-way and 4-way
                                                          compare, hit way
Request and return crossbars    ``lsu_request_xbar``,     registered paths between 5 requesters and
                                ``lsu_return_xbar``       16 banks
Data banks (8)                  ``lsu_data_bank``         two macro wrappers, merge, way and byte
                                                          select
Metadata banks (8)              ``lsu_meta_bank``         macro wrapper, merge, byte select
Check and alignment (3)         ``lsu_check_align``       bounds check, fault priority, shift, sign
                                                          extension, forward merge
Store and metadata-update       ``lsu_store_queue``       ``SQ_DEPTH`` entries in program order,
queue                                                     forwarding match, in-order drain
Miss buffers                    ``lsu_miss_buffers``      8 line entries, 16 waiting slots, 2 fill
                                                          lines, 2 write-back lines,
                                                          back-invalidates
Register ring node              ``lsu_ring_node``         ring registers on ``ring_clk``
Configuration crossing          ``lsu_config_sync``       staged and active values, commit, fault
                                                          counters, crossing to ``clk``
Reset synchronizers             ``lsu_reset_sync``        both resets into one domain
Wrappers                        ``lsu_sram_64x256``,      macro with its clock gate, clock gate
                                ``lsu_clock_gate``,       (``ICGx1_ASAP7_75t_L``, test enable on
                                ``lsu_sync``              ``scan_en``) and synchronizer
==============================  ========================  ==========================================

The five bank requesters are the three pipes, the store drain and the miss
buffers. Among the pipes the order is load pipe 0, load pipe 1, store pipe. A
store drain that has waited 16 cycles wins over the loads, so alternating
loads cannot starve it. A lost load or store check returns as a replay at a
fixed spacing, which a stream on another pipe could otherwise meet every
time. A pipe that loses a bank therefore starts a run of losses, which goes
on while each further loss comes within 16 cycles of the one before. From 16
cycles after the run's first loss until 17 cycles after its last, the pipe
goes ahead of the pipes that are not in that state, and the order above
holds among those that are. The arbiter counts the losses from registered
grants and keeps the state in registers, so the grant decision gains only a
priority select on registered flags.

3.4 Cell budget
---------------

The plan estimated 81,500 cells, and the sizing rule aimed at 85,000. The
trial synthesis at ``SQ_DEPTH`` 17 (section 6.3) gives 141,884 cells with the
units kept apart, as listed below.

==============================================  ===========  ===========
Unit                                            Plan         Synthesized
==============================================  ===========  ===========
Pipe front ends, arbitration, tag lookup             15,500       12,624
Crossbars                                            14,600        8,589
Banks (16)                                           16,000       27,581
Check and alignment (3)                               2,400        1,859
Store queue (32 planned, 17 entries built)           22,000       32,556
Miss buffers and link                                 9,000       55,070
Ring node, crossings and top level                    2,000        3,605
Total                                                81,500      141,884
==============================================  ===========  ===========

The plan counted logic and missed the cost of storage. ASAP7 has no scan
flip-flop with a true output or an enable, so a register bit costs its
flip-flop, an inverter on ``QN`` and, unless a clock gate holds it, a
multiplexer that keeps its value. About 22,900 register bits therefore take
more than 60,000 cells before any logic. The miss buffers alone hold some
9,100 bits that the function requires: two fill lines and two write-back
lines of 512 bits, sixteen waiting slots with their address, fields and
captured word, and the valid and dirty bits of every line. Wide fields that
are only read under a valid bit sit behind clock gates and have no reset,
which removed about 20,000 cells from the first synthesis. The planned size
is corrected to about 140,000 cells. No function was cut to reach it.

4 Pipeline
==========

A load hit takes six cycles from its input pins to its output pins. Cycle 0
ends at the edge that accepts the load, and cycle 6 is the cycle in which its
response is on the output pins. The stages are these.

=====  =================================================  ================================
Cycle  Work                                               Critical content
=====  =================================================  ================================
0      pins to request register                           330 ps input delay
1      replay select and request decode, bank decode and  arbitration among 5 requesters
       arbitration, tag macro address, store-queue match
       starts, queue entry allocated
2      request crossbar to the bank macro pins, tag       farthest bank about 530 um, tag
       compare to hit way                                 macro 240 ps then compare
3      bank macro read, hit way to the bank, way and      macro 240 ps then 8:1 select
       byte select
4      return crossbar to the pipe (64 data and 8         farthest bank again
       metadata bits)
5      check, alignment, forward merge, fault priority    result register
6      result on the pins                                 300 ps output delay
=====  =================================================  ================================

The seventh cycle allowed by the latency bound is held in reserve. It can
absorb one extra crossing stage, on the request side or on the return side,
and is spent only if placed timing shows that the farthest bank cannot close
in one cycle. It is then spent for every bank, so all banks keep one latency.
It does not cover more than one of the three long crossings (request
crossbar, hit way to the bank, return crossbar).

The store pipe runs the same front end, tag lookup and metadata read. Its
check decides whether the entry drains or is dropped. A load that cannot
finish in its pass (a miss, a lost bank, a full miss buffer entry, or an
older entry still being checked) moves to a waiting slot and is replayed
later through its own pipe.

5 Stage budgets
===============

5.1 Register stages
-------------------

A register-to-register stage has 635 ps for logic and wire. The budget is
derived at SS from the period, with the launch path derated late by 5%.

============================================================  =========
Item                                                          ps
============================================================  =========
Clock period                                                      833.3
Setup uncertainty                                                 -25.0
Scan flip-flop setup (``SDFH``, estimate)                         -26.0
Clock OCV on unshared branches (5% of about 210 ps each way)      -21.0
Left for the derated launch path                                  761.3
Divided by 1.05 for the 5% late derate                            725.0
Scan flip-flop clock-to-output (estimate)                         -90.0
Logic and wire                                                    635.0
============================================================  =========

5.2 Stages into a macro
-----------------------

A stage that ends at a macro pin has 569 ps. The macro clock leads the
launching registers by 40 ps (section 10.2), and the macro's 50 ps setup,
from its typical-only view, is derated by 10% to 55 ps.

============================================================  =========
Item                                                          ps
============================================================  =========
Clock period                                                      833.3
Setup uncertainty                                                 -25.0
Macro clock lead                                                  -40.0
Macro setup, 50 ps x 1.10                                         -55.0
Clock OCV on unshared branches                                    -21.0
Left for the derated launch path                                  692.3
Divided by 1.05                                                   659.3
Scan flip-flop clock-to-output (estimate)                         -90.0
Logic and wire                                                    569.3
============================================================  =========

The macro's chip enable also drives the enable of its clock gate, which is
captured at the gate's clock pin. That pin is clocked ahead of the macro's
clock pin by the gate's delay and the macro's clock buffer, so a stage into
the gate enable has 516 ps. The gate's figures come from the SS Liberty
view of ``ICGx1_ASAP7_75t_SL``, the gate's cell after the clock tree stage.
From ``CLK`` to ``GCLK`` it takes 24 to 25 ps into the macro's clock buffer
and its wire (2.9 fF, 20 to 40 ps clock slew), and its enable needs 31 to
45 ps of setup at 20 to 80 ps enable slew and 20 to 40 ps clock slew, over
both edges. The buffer (``BUFx8_ASAP7_75t_SL``) drives the macro's 25 fF
clock pin in 39 to 41 ps. Driving that pin and 3 fF of wire directly, the
gate would take about 132 ps with a 281 ps output slew, above the macro's
227 ps limit, so the buffer is kept behind the gate.

============================================================  =========
Item                                                          ps
============================================================  =========
Clock period                                                      833.3
Setup uncertainty                                                 -25.0
Macro clock lead                                                  -40.0
Gate and macro clock buffer, 25 + 41                              -66.0
Gate enable setup at 80 ps enable slew                            -45.1
Clock OCV on unshared branches                                    -21.0
Left for the derated launch path                                  636.2
Divided by 1.05                                                   605.9
Scan flip-flop clock-to-output (estimate)                         -90.0
Logic and wire                                                    515.9
============================================================  =========

5.3 Stage checks
----------------

The long stages fit these budgets as follows. Repeated M6 and M7 wire is
taken at 0.5 to 0.6 ps/um, and the macro access at its typical 218 ps
derated by 10%, which is 240 ps. All figures are planned estimates until
placed timing replaces them.

* Request crossbar (cycle 2, into a macro). About 530 um to the farthest
  bank costs 265 to 318 ps of wire, which leaves at least 250 ps of the
  569 ps for the request multiplexer and drivers.
* Gate enable (cycle 2, into the macro's clock gate). The enable is the
  request crossbar's command ORed in the bank with the pending write half,
  so it crosses the block with the macro's other inputs and has 53 ps less
  than they do. At ``u_mbank7``, the farthest bank, the stage into the
  macro had 201.3 ps of setup slack on run 18 (Vallenar-LSU Integration
  Notes, section 7.3), which leaves about 148 ps for the gate enable if the
  gate stands beside its macro. The bank-path report gives the enable's
  slack at every gate.
* Tag compare (cycle 2). The tag macro is clocked 40 ps early, so its data is
  valid 200 ps after the nominal edge. Of the 761 ps left after uncertainty,
  setup and clock OCV, 561 ps remain, which is 535 ps of logic after the
  derate, for eight 28-bit compares and the hit-way encode.
* Way select (cycle 3). The hit way crosses the block beside the macro
  access, about 290 ps of wire against 200 ps of macro data, and the 8:1
  select follows within 635 ps.
* Return crossbar (cycle 4). The same 265 to 318 ps of wire and a 16:1
  select fit in 635 ps.
* Pipe ports. With 330 ps of input delay, 833.3 - 330 - 25 - 26 = 452 ps
  remain for the input buffer and wire to the request register. With 300 ps
  of output delay, 833.3 - 300 - 25 - 90 = 418 ps remain from the result
  register to the pin.
* L2 ports. With 450 ps each way, 332 ps remain on inputs and 268 ps on
  outputs, so the link registers are placed under the L2 pins.

Placed timing at SS, with scan flip-flops, clock gates, OCV and uncertainty,
must come within 5% of the period before the first full pass.

5.4 Port registers
------------------

The input budgets leave room for the wire from the pin to one flip-flop and
nothing more. Every input of the ``clk`` domain therefore drives the D pin of
a flip-flop directly, and every output is driven by a flip-flop, with only
buffers between pin and register. A register that drives an output pin drives
nothing else. Where logic inside the block needs the same value, it reads a
copy of its own that loads with the same data and enable, so the two hold the
same value in every cycle. An input register has no enable or reset
multiplexer. Where a register's contents need not change in every cycle, a
clock gate holds it, and the gate's enable comes from registers. The
floorplan places these registers beside their pins, and it finds them as the
flip-flops whose D or output net reaches a port.

The table below gives the register at each group of ports, the logic that
follows an input register and the internal copy of an output register. The
synthesized netlist of commit f8157cd (136,367 cells) was traced from every
port bit to its first or last flip-flop and from every output register to
its loads. Every ``clk`` port matched the table, and no output register
drove anything but its pin.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Ports
     - Register at the pin
     - Logic behind the register, or its internal copy
   * - ``lp*_req_valid``, ``sp_req_valid``
     - ``c1_pin_valid``, every cycle
     - AND with ``c1_pin_taken`` (ready at that edge), OR with the replay,
       in cycle 1
   * - Other load-pipe inputs
     - ``c1_pin_*``, clock gated while ready or a replay is taken
     - replay select, alignment and resource decode in cycle 1
       (``va[47:44]`` is not read)
   * - Other store-pipe inputs
     - ``c1_pin_*`` and ``c1_data``, gated as above
     - the same, with the operation decode (``sp_req_id`` and
       ``va[47:44]`` are not read)
   * - ``l2_req_ready``
     - ``req_ready_in``, every cycle
     - request register enable and entry state, as the readiness for the
       next cycle
   * - ``l2_binv_valid``, ``l2_binv_addr``
     - ``binv_in_*``, gated while ``l2_binv_ready`` is high
     - taken by the engine in the next cycle, or kept there while it is busy
       (``binv_held``)
   * - ``l2_fill_valid``, ``_id``, ``_beat``, ``_error``
     - ``fill_in_*``, every cycle
     - beat buffer write and tail, entry error
   * - ``l2_fill_data``
     - ``fill_in_data``, gated while a fill is outstanding
     - four beat buffers, gated by ``fill_in_valid``
   * - ``l2_wb_credit``
     - ``wb_credit_in``, every cycle
     - credit count
   * - ``rst_n``, ``ring_rst_n``
     - first stage of each ``lsu_sync``
     - synchronizer
   * - ``lp*_req_ready``, ``sp_req_ready``
     - ``pin_ready``, every cycle
     - ``ready``, for the replay acceptance and the input register gate
   * - ``lp*_resp_valid``, ``lp*_resp_id``
     - ``resp_valid`` every cycle, ``resp_id`` gated with the result
     - ``res_done`` and ``res_id``, for the miss buffers
   * - ``l2_req_valid``, ``_id``, ``_addr``
     - ``l2_req_*``, gated while a request waits for the L2's readiness
     - ``l2_request_valid`` and ``l2_request_id``, for the entry state and
       the next pick (the address has no copy)
   * - ``l2_binv_ready``
     - ``l2_binv_ready``, every cycle
     - ``binv_ready``, for the input register gate
   * - Other ``clk`` outputs
     - their own flip-flops
     - none
   * - ``ring_in_*``
     - none
     - hop count, address decode and read select ahead of the ring registers
   * - ``ring_out_*``
     - their own flip-flops
     - none
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - chain ends, after scan insertion
     - ``scan_en`` also drives the clock gates' test enable

The ring inputs are the one exception to the rule. They run on the 10 ns
``ring_clk`` with 4 ns of budget each way, which leaves about 6 ns for the
decode, and a register ahead of it would add a ``ring_clk`` cycle to every
hop of the ring.

No input register adds a cycle to the load hit latency, because the request
register of cycle 0 is the one that stands at the pins and the replay select
and decode moved into cycle 1. An output register and its copy load in the
same cycle, so the copies add no cycle either. The L2 inputs reach their
logic one cycle later than the pins, which the Vallenar-LSU Interface
Specification, section 5, accounts for.

6 Store and metadata-update queue
=================================

6.1 Behaviour
-------------

The queue holds stores and shadow writes in program order. An entry is
allocated in cycle 1, so a load one cycle younger already sees it. The
entry's check result (cycle 5) decides whether it drains or is dropped.
Forwarding is per byte, from the youngest older store. Older shadow writes
override the metadata byte of a younger access, for the store pipe's own
check as for loads. A load that overlaps an older entry whose check has not
finished waits for it.

A passed entry forwards only while it holds its line, the data line for a
store and the metadata line for a shadow write. Until its first fill is
installed an error can still drop the entry, so a load or store-pipe check
that overlaps it waits, as for an unchecked entry. A load whose line fill
fails therefore returns code 4 even when older stores supply all of its
bytes, and a dropped entry is never seen, as the Vallenar-LSU Interface
Specification requires (sections 4.4 and 4.7).

An entry that has held its line and lost it to an eviction or a
back-invalidate may already have given its bytes to younger loads, so it is
never dropped for a fill error. When its refetch fill fails, the failure is
counted in ``FAULT_BUS``, the entry keeps its place, status and data, and it
asks for the line again once it is the head of the queue. Loads that overlap
it wait for it as for any passed entry without its line. A load that merges
into the failing refetch returns code 4, and one that waits past it sees the
entry's bytes once a refetch is installed.

If the L2 fails every refetch, the entry stays at the head. Every failed fill
adds one count for each kept entry that waits for it, younger entries wait
behind the head, and ``sp_req_ready`` falls as the queue fills (section
6.2). A commit or flush, and the commit sequence of a ring reset, waits for
the queue to drain. Back-invalidates and the ring go on, and so do loads
that do not overlap the entry while waiting slots are free. Loads that
overlap it and need no line (their data word already captured) wait in
their slots, so enough of them can hold the slots and stop both load pipes
(section 7.4). The block then waits only for the L2, as for any miss. A
reset of the ``clk`` domain ends the wait and discards the queue with the
entry.

The queue gives the ``FAULT_BUS`` counter every count of a cycle at once,
drops by a fill error and failed refetches of kept entries together, as one
number of ``$clog2(SQ_DEPTH + 1)`` bits. The number is registered and
reaches the counter two cycles after the fill. A fill counts each entry at
most once and at most ``SQ_DEPTH`` - 1 entries are live, so one cycle brings
at most ``SQ_DEPTH`` - 1 counts, which that width holds at every depth from
8 to 40. The width steps at 16 and 32, so the fullest cases are 14 of 15 at
depth 15 and 30 of 31 at depth 31. No count waits for a later cycle, so
none is lost however long the L2 fails fills. The largest count comes when
every live entry is kept on one line, and it can come every 16 cycles,
because a miss entry takes 16 cycles from its request to its fill-done
pulse with the fastest L2 and a load to another word of the line can ask
for it again in the cycle the failed entry frees.

Release 1.0 dropped the entry after a failed refetch, so a load could see a
store that a younger load then missed. Release 1.1 keeps it, as above.

The drain is in order. It combines the head with the following checked
entries to the same row into one read-modify-write, bytes applied in program
order, so one store a cycle drains even when consecutive stores hit one word.
An entry retires only after its bank write completes. Each entry records the
way of its line. When that line is picked as a victim or back-invalidated,
the entry is told to fetch it again, and the line may leave only after that.
The entry then drains after a new fill.

A younger entry that overlaps the bytes or granule of a waiting load does not
drain until that load has completed (section 7.3).

6.2 Depth
---------

At one store a cycle, the number of live entries equals the lifetime of an
entry in cycles. The lifetime follows from the pipeline as built.

=====  ====================================================
Cycle  Entry
=====  ====================================================
1      allocated
2-5    tag and metadata read, return, forward merge
6      check result, entry marked to drain or drop
7      drain plan register, combined run chosen
8      drain request, bank arbitration
9      request crossbar to the bank
10     macro read of the row
11     macro write, entry retires
=====  ====================================================

An entry lives 11 cycles. ``sp_req_ready`` is registered, and it falls while
fewer than four entries are free, since up to three operations can still
arrive after the decision (the one in the input register, the one on the
pins and the one accepted with the last high value) and one entry is kept
spare. The pipeline therefore needs 11 + 4 = 15 entries.

The sustained workload of the testbench measures more. It gives 1.97 hit
accesses a cycle at a depth of 16 and 3.00 from a depth of 17. The two
entries beyond the derived 15 have not been traced to a stage, so the least
depth rests on this measurement. ``SQ_DEPTH`` must be at least 17.

6.3 Sizing
----------

``SQ_DEPTH`` is the sizing parameter of the block, in the range 8 to 40. It is
set to the depth whose synthesized count is nearest 85,000 among the depths
that sustain one store a cycle. Each entry costs about 1,570 cells (32,556
cells at 17 entries against about 21,500 at 10), and even the least depth
that sustains one store a cycle gives far more than 85,000 cells
(section 3.4). ``SQ_DEPTH`` is therefore 17, the least such depth.

7 Miss buffers
==============

7.1 Misses
----------

The miss buffers have 8 line entries, each one L2 request ``id``. A miss
allocates an entry or merges into the entry for its line. One entry is kept
for the store queue's head, so waiting loads cannot block the store that they
wait for.

In the cycle a miss picks its victim, the victim's valid bits are cleared for
all three pipes, queued stores to it are told to fetch it again, and the way
is marked fill-pending so that no other miss picks it. A miss to a set whose
ways are all fill-pending waits. The victim is an empty way if the set has
one, the lowest first, else the first way without a fill pending from a
rotating start. The start moves by one with every tag read of a miss
entry, and not with the tag write that installs a fill, so a run of misses
to one full set replaces its ways in turn and none is left out.
The entry then takes the following steps:

#. It probes the other cache for the same physical line (section 8.4).
#. If the victim is dirty, it copies the victim into a write-back line once
   the last store to it has drained.
#. It requests the line. A fill therefore never waits for a write-back
   credit.
#. It writes the two fill beats into the banks and updates the three tag
   copies together.
#. It sets the valid bits after both beats are written, then returns the
   credit of the last beat.
#. It replays its waiting requests.

A new miss to a line that is still in a write-back line waits until the
credit of that line's last beat has returned. So does a miss to a line whose
back-invalidate has been accepted, from the edge after the acceptance, when
the line stands in the input registers, through the probe and until the
credit of the answer's last beat. An entry that is ready to send goes back to
that wait if its request is not yet at the pins, and no request is loaded in
the cycle after an acceptance, before the entries have compared the new line.
The request pin registers load a new request only at an edge where
``l2_binv_ready`` was 0 in the cycle before, because the block cannot see an
acceptance at the edge at which it happens. When an entry is ready to send and
the request registers are free while ready is 1, ready is 0 in the next cycle
(Vallenar-LSU Interface Specification, section 5.4).
Every fill grants the line exclusively. Clean lines are dropped on
eviction without a write-back.

A register of the miss buffers that is read only while a valid bit marks its
contents is not reset.

7.2 Fill and write-back lines
-----------------------------

The block has 2 fill lines of 2 beats, which is 4 beat buffers and gives the
L2 its 4 fill credits. A beat spends one cycle in the input register before
its buffer. It still counts against the L2's credits there, so a buffer is
always free for it. It has 2 write-back lines, and the L2 has 4 beat
buffers for them, which gives the block its 4 write-back credits. The link
assumes that the L2 sinks write-back beats and returns their credits without
waiting for any request or fill. The write-back channel therefore always
drains, and nothing in the block that waits for a write-back credit can hold
up a fill.

A write-back line is read from the banks once, in a single cycle, which
takes one macro of every data bank (or every metadata bank) ahead of the
pipes and the drain. A load whose cycle 1 falls in that cycle loses its
bank and is replayed as in section 7.3, so with no other load waiting it
completes 18 cycles after its acceptance. The read delays no load in any
other cycle. Of a stream of hits, the read therefore delays at most one
load on each pipe. The testbench run conflicts checks this with hits on
both pipes around the answer to a back-invalidate of a dirty line, where
one load on each pipe took 18 cycles and every other load 6.

The data half of the fill input register loads only while a fill is open,
from the acceptance of its request until the credit of its last beat
returns, because the L2 sends beats only then. The unit testbench of the
miss buffers checks the clock gate's enable against that window.

7.3 Waiting slots
-----------------

There are 16 waiting slots. A slot records the store queue's tail at the
load's acceptance. On replay the load forwards only from entries older than
that mark, and a younger overlapping entry does not drain until the load has
completed, so the load sees exactly the stores and shadow writes that precede
it. The mark's value recurs after two laps of the queue (2 x ``SQ_DEPTH``
allocations), so once the head has passed a slot's mark the slot keeps that
state until the load completes. The replayed load then forwards from no
entry, and every younger overlapping entry is held back. A slot also
captures its data word and metadata byte from the fill beats when its line
arrives (section 8.5).

A slot that waits for no line (a lost bank, or an older entry still being
checked) is offered for replay three cycles after it is written. A load
that loses its bank to the other load pipe, with nothing else in the way,
therefore completes 18 cycles after its acceptance, and in 17 cycles when
twelve loads already wait in slots 0 to 11 and hold the pipe's ready low.

Slots that need a line pass their requests to the miss buffers through one
staging register, which the store queue's requests go ahead of. The slots
are staged in rotating order, starting from the slot after the one staged
last. A slot that needs a line is therefore staged before any other slot is
staged twice, so at most 15 stagings of other slots come between the cycle
in which it needs a line and its own. A load that needs both lines is staged
once for each. Before the rotation, the lowest slot went first, and slot 11
waited about 2,240 cycles in the testbench run ring_traffic.

Where loads alone miss, on distinct data lines with their metadata lines
cached, every L2 request is a slot's. Between a load's acceptance and the
request for its line, at most 44 requests for other lines may then be sent,
whatever the L2's room and fill times. Of these, 30 are for lines that take
a miss entry ahead of the load's own, and each is requested once: 8 already
held by the entries, one a cycle for the 6 cycles before the load holds a
slot, the one staged, and the 15 stagings of the rotation. The other 14 are
for lines that take an entry after it. The tag port and the L2 request
registers serve waiting entries in turn, from the entry after the one served
last, so while the load's entry waits at either of them, each of the other 7
entries goes ahead of it at most once. The testbench runs full_queues and
request_bound (an L2 with room for two requests, then for one, and fills 120
to 300 cycles after the request) count these requests at the ports. The
most seen at commit f3d9ca0 is 15 in both.

7.4 Load-ready rule
-------------------

A load pipe's ready is high only if the free waiting slots cover every load
in flight that could still need one, plus the loads that both pipes can still
accept before a lowered ready takes effect:

   ``free_slots >= in_flight + 2 * lookahead``

With the counts taken from registers and ready itself registered, two edges
of acceptances lie beyond every decision, so ``lookahead`` is 2 and the
margin is 4 loads. If the need for a slot is known at the end of cycle 3,
``in_flight`` is at most 6 (cycles 1 to 3 of two pipes), and
6 + 4 = 10 of the 16 slots are held in reserve. A stream of hits then never
lowers ready, and 6 loads can wait before ready falls. A later decision point
lowers that number by 2 for each cycle, which is a performance cost and not a
correctness one.

7.5 Back-invalidates
--------------------

A back-invalidate probes the data cache and the metadata cache at set
``addr[11:6]``. In the metadata cache the physical address of each line is
recomputed from its tag and the current ``shadow_base``, and lines of other
``asid`` values in the set are dropped too, since their base is unknown. Those
lines are always clean, because a commit writes back every dirty metadata
line before it changes ``asid``. The answer goes out on the write-back
channel, with the line if it was dirty. A back-invalidate for a line that a
miss has picked as its dirty victim waits until the victim has been copied
into a write-back line, and it goes back to that wait if a miss picks the
line while the probe waits for the tag port. The answer may wait for a free
write-back line. Until it has copied the line, the probed way counts as
fill-pending, so no miss to that set can pick it and install a new line
that the answer would then carry.

8 Rules for cases S1 to S6
==========================

The second review of the plan (Vallenar-LSU Design Review, section 3) found
six cases, S1 to S6, that changed the link and the replay rules. Each is
listed below with the rule adopted.

8.1 S1, commit deadlock
-----------------------

*Case.* A commit that lowered ``l2_binv_ready`` while draining could deadlock
two cores whose drains each wait for a miss that needs a back-invalidate from
the other.

*Rule.* A commit lowers only the three pipe readies. It keeps accepting and
answering back-invalidates through the drain and the metadata write-back,
and holds them off only in the one cycle that switches ``asid``,
``shadow_base`` and ``check_enable``. The same holds for a flush and for the
apply that follows a ring reset.

8.2 S2, back-invalidate during a pending miss
---------------------------------------------

*Case.* A back-invalidate for a line with an outstanding miss is ambiguous.
Either the L2 served another core first, or the grant has already been sent
and the back-invalidate overtook it on another channel.

*Rule.* The link requires that the L2 back-invalidates a granted line only
after it has received the credit of that grant's last fill beat. The block
returns that credit only once the line is valid. A back-invalidate for a line
with an outstanding miss and no beat received is therefore answered at once
with kind 2, and the fill that follows is installed.

8.3 S3, load-ready overcommit
-----------------------------

*Case.* Ready lowered only when free slots fell below the loads in flight
accepted more loads than there were slots, because a registered ready lets
two more cycles of loads in after the decision.

*Rule.* Ready is high only if
``free_slots >= in_flight + 2 * lookahead`` (section 7.4).

8.4 S4, one line in both caches
-------------------------------

*Case.* The data cache and the metadata cache could hold different copies of
one physical line, for example when software clears a shadow page with
ordinary stores while checking is disabled. One copy is then lost when both
are written back.

*Rule.* Before requesting a line, a miss probes the other cache for the same
physical line, writes back or drops that copy, and waits for the credit of its
last beat. Until a dirty copy has been taken into a write-back line, its way
counts as fill-pending, so no other miss can install a line there first. A
data miss looks for a metadata line with that physical address under the
current ``asid``, and a metadata miss looks for the data line. Like a
back-invalidate, either miss also drops every line of another ``asid`` value
in that set of the metadata cache, because the physical address of such a line
is unknown and may equal its own. These lines are clean (section 7.5), so they
are dropped without a write-back. Misses from both caches to one physical line
are serialized.

8.5 S5, livelock of two readers
-------------------------------

*Case.* Two cores reading one object could take its data line and its
metadata line from each other for ever, because a replayed load kept nothing
and found one of the two lines gone each time.

*Rule.* A waiting slot captures its data word and metadata byte from the fill
beats when its line arrives. On replay they are merged with older queue
entries, and the load completes once it holds both, whether or not the lines
are still cached.

8.6 S6, ring reset under a live ``asid``
----------------------------------------

*Case.* A ring reset alone returns ``shadow_base`` to its reset value while
the ``clk`` domain keeps the same ``asid``. Clean metadata lines fetched under
the old base would stay valid and be taken as the new base's.

*Rule.* The apply that follows a ring reset writes back the dirty metadata
lines under the old ``shadow_base``, then invalidates the whole metadata
cache, and only then lets the reset values take effect.

9 Configuration and resets
==========================

9.1 Configuration
-----------------

The ring node holds the register map of the Vallenar-LSU Interface
Specification, section 6.2, in the ``ring_clk`` domain. Configuration
(``check_enable``, ``shadow_base``, ``asid``) is written to staged registers
and applied by a commit, because a metadata line's physical address depends
on both ``asid`` and ``shadow_base`` and the pair must change at a quiet
point. The commit sequence is given in the Vallenar-LSU Interface
Specification, section 6.3. The fault counters count in ``clk``, because up
to 12 store-pipe drops can arrive in one ``ring_clk`` period, and are
mirrored to the ring. A counter adds all the counts of a ``clk`` cycle,
several at once for ``FAULT_BUS`` (section 6.1). They are added to its low
bits, and its high bits take a step formed from the register on the carry,
to keep the path from the store queue short.

9.2 Reset length
----------------

``rst_n`` and ``ring_rst_n`` are each synchronized into both domains by
3-stage synchronizers, and every flip-flop resets synchronously, since the
ASAP7 scan flip-flops have no asynchronous reset. Either reset clears both
halves of every crossing.

The length that binds is the one that resets the ``ring_clk`` half of each
handshake before the ``clk`` half samples it again after its own release.
Otherwise a stale toggle on the ``ring_clk`` side starts a transfer that was
never requested. The ``ring_clk`` half is in reset at the latest four of its
periods after the assertion, plus a setup time. The ``clk`` half samples
first three of its periods after the release. The reset must therefore last
longer than the following sum.

===============================================================  =========
Term                                                             ns
===============================================================  =========
Four ``ring_clk`` periods to reset the ``ring_clk`` half            40.00
Less three ``clk`` periods before the ``clk`` half samples          -2.50
Setup of the synchronizer's first stage                              0.05
Clock-to-output of the synchronizer's last stage                     0.09
Setup of the handshake register                                      0.05
Reset gate in front of the handshake register                        0.10
Least reset length                                                  37.79
===============================================================  =========

A simulation of the configuration crossing, in which a reset is asserted in
each ``clk`` cycle of a transfer, passes at 38 ns and fails at 35 ns with a
phantom transfer, so it agrees with the sum. The specified minimum is 60 ns
(72 ``clk`` periods), which leaves 22 ns for the synchronizer's metastable
settling and holds for ``ring_clk`` periods up to about 15.5 ns. The same
60 ns applies to each reset alone and to both together, and both clocks
must run throughout.

10 Clocking
===========

10.1 Clocks
-----------

The block has two clocks in two modes.

============  ===============  ================  ======================================
Clock         Mode ``func``    Mode ``shift``    Contents
============  ===============  ================  ======================================
``clk``       0.8333 ns        10 ns             everything except the ring node
``ring_clk``  10 ns, async     10 ns             ring node, ring half of the crossings
============  ===============  ================  ======================================

Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1. Clock
gates are instantiated through ``lsu_clock_gate`` and synchronizers through
``lsu_sync``.

10.2 Clock tree
---------------

The ``clk`` tree is built from its north-edge pin, between the store pipe
and the L2 request pins. The macros are clocked about 40 ps ahead of the
registers that launch into them at SS, so that their read data, 240 ps after
their clock, leaves more of cycles 2 and 3 for the compare and the select.
The lead costs the 40 ps of section 5.2 on the stages into the macros. It is
kept at 40 ps because the request crossbar to the far banks, one of those
stages, is the longest wire of cycle 2. The clock tree stage aims each
macro's lead at 40 ps over the mean clock arrival of its launch registers,
and pads a lead that comes out more than 8 ps over that with delay buffers.
The leads still move after they are set, and the stage's SRAM clock report
gives each one as the stage leaves it. A macro that leads by more than 40 ps
has that much less than the budgets of section 5.2, and a smaller lead gives
its stages more and its read data less. The early net clocks each macro's
clock gate, and the macro stays behind its gate and its own clock buffer, so
the gate's clock pin leads the macro's by their delays (section 5.2).

At FF the lead shrinks to about 28 ps, while the macro's 50 ps hold time (55
ps derated) does not. The hold margin at a macro input is the launch
register's clock-to-output plus the path delay plus the lead, less the
derated hold and the 8 ps hold uncertainty. Delay cells on the macro inputs
make up what is missing at every corner, and the hold cells are counted in
every run. At the clock tree stage of commit 195a80b, with estimated wires,
the mean macro clock led the mean register clock by 41.8 ps at SS and 28.3
ps at FF, and the SRAM clock report gave leads of 15.9 to 61.5 ps at SS, 9
of the 30 over 48 ps.

The tree is built of SLVT cells, for a shorter insertion delay that changes
less between corners, since SLVT cells slow down less than LVT cells at SS
and 0.63 V. From their Liberty views, at 40 ps input slew and 11.5 fF, a
``BUFx8`` takes 33.0 ps at SS and 20.9 ps at FF as SLVT, against 39.8 and
24.1 ps as LVT. A shorter tree also carries less on-chip variation on its
unshared branches. The SLVT tree and gates took the latest register at the
clock tree stage from 408 to 354 ps (run 22). They are a small part of the
cells, so the SLVT share stays far under the 28% limit (16.1% on layout
22g). The clock cells are the following.

==========================  ==================================================
Role                        Cells
==========================  ==================================================
Tree buffers                ``BUFx4_ASAP7_75t_SL``, ``BUFx8_ASAP7_75t_SL``,
                            ``BUFx12_ASAP7_75t_SL``, ``BUFx16f_ASAP7_75t_SL``
Clock gates                 every gate of the netlist moved from ``_L`` to
                            ``_SL`` at the clock tree stage, the 30 macro
                            gates (``ICGx1_ASAP7_75t_SL``) included
Gates of registers          ``ICGx4_ASAP7_75t_SL``, the gate and a copy for
                            each further cluster of at most 24 of its
                            registers spanning at most 40 um (width plus
                            height)
Macro clock buffer          ``BUFx8_ASAP7_75t_SL``, one beside each macro
Macro clock tap             ``BUFx4_ASAP7_75t_SL``, or ``BUFx12_ASAP7_75t_SL``
                            where its tree net lies more than 60 um from
                            the macro
Macro clock delay           ``BUFx2_ASAP7_75t_L``, kept LVT for its delay
==========================  ==================================================

Flip-flops are mapped LVT, and repair may move a flip-flop to RVT where its
paths have slack, which lowers its leakage and lengthens its clock-to-output
on the hold side, or to SLVT where timing needs it. In the finished layout
of run 11, 20,170 of 24,566 flip-flops ended RVT or SLVT. SLVT is used only
where timing needs it and stays at most 28% of cells.

11 Floorplan
============

11.1 Outline
------------

The outline is a 2:1 rectangle with its long side north. Its area is

   ``area = (cell area + macro area) / 0.62``

at the starting utilization of 62%, with a macro area of
30 x 33.25 um x 46.8 um = 46,683 um2, rounded to 46,700 um2. The width is
``sqrt(2 * area)`` and the height half of it.

For planning, 85,000 cells at about 0.2 um2 each (an estimate from the unit
mix) give 17,000 um2, and

   ``area = (17,000 + 46,700) / 0.62 = 102,700 um2``

which is about 455 um by 227 um. This figure is an estimate. The outline was
recomputed with the same formula from the cell area of the trial netlist
until RTL freeze.

At RTL freeze (the RTL of commit 362db81, ``SQ_DEPTH`` 17), synthesis gives
136,907 cells with 19,105 um2 of cell area, and

   ``area = (19,105 + 46,683) / 0.62 = 106,110 um2``

Rounded up to whole placement rows and to the M4 track grid, the frozen
outline is 462.24 um wide and 231.12 um high, 106,833 um2, at 61.8% starting
utilization (run 12).

The flow's settings hold the frozen outline, and the floorplan takes it
from there, not from the netlist. A change of the cell area therefore moves the
starting utilization and leaves the die and the pins where they are. The
floorplan check fails a die of any other size or origin, and a starting
utilization outside 61% to 63%.

11.2 Macros
-----------

The macro's pins are M4 shapes on one 46.8 um edge, and M4 runs
horizontally. Every macro therefore stands in R0 or MY with its pins on a
vertical edge. Turned by 90 degrees, its pins would lie along a horizontal
edge where M4 cannot leave sideways and V4 cuts cannot be spaced.

Macros stand in mirrored pairs facing a vertical channel of 20 um that holds
their logic. A pair is 2 x 33.25 + 20 = 86.5 um wide and 46.8 um tall. Each
data bank is one pair (``u_lo`` in MY, ``u_hi`` in R0) with its bank logic
between them. The eight metadata banks form four pairs, and each pipe's two
tag macros form one pair. The arrangement is the following.

* Ten bank pairs lie in two rows of five along the south edge,
  5 x 86.5 = 432.5 um of the 455 um width.
* The remaining two bank pairs stand above the rows at the west and east
  ends, so the bank macros take 3 x 46.8 = 140.4 um of the 227 um height.
* Data banks are placed nearest the load pipes (west) and metadata banks
  toward the east.
* The three tag pairs sit in the north band under their pipes' pins.
* The store queue sits under the store pipe, and the miss buffers with the
  fill and write-back lines under the L2 pins.
* The crossbars run as a spine between the north band and the bank rows.

Each macro's origin lies on the M4 track grid so that its pins meet the
tracks. Macros that touch the core edge sit flush with it, and halos keep
short rows out of the gaps.

11.3 Pins
---------

Every wide interface sits on the north edge in the neighbor's order, west to
east. North pins use M5, whose tracks cross that edge, and west pins use M4,
both at a 48 nm pitch. The table gives the pins of each interface and the
edge length they need at one pin a track.

=====================  ====  ======  =====  ===========
Interface              In    Out     Pins   Length (um)
=====================  ====  ======  =====  ===========
Load pipe 0            100   77      177          8.50
Load pipe 1            100   77      177          8.50
Store pipe             165   1       166          7.97
``clk``, ``rst_n``     2     0       2            0.10
L2 request             1     38      39           1.87
Back-invalidate        35    1       36           1.73
Fill                   262   1       263         12.62
Write-back             1     294     295         14.16
North edge             666   489     1,155       55.44
=====================  ====  ======  =====  ===========

The 1,155 north pins need 55.4 um of the 455 um edge, so the edge has room to
spread each interface over the section above its logic. The west edge carries
the ring (92 pins), ``ring_clk`` and ``ring_rst_n`` (2) and scan (33:
``scan_en`` and 16 chains in and out), 127 pins in 6.1 um of its 227 um,
with the ring at the north end.

11.4 Routing layers
-------------------

Signals route on M1 to M7, and the crossbars on M5 to M7. Power uses the M1
and M2 rails and a mesh on M8 and M9.

11.5 Spare cells
----------------

Spare cells let a fix after tape-out be made in metal alone. They stand in
groups over the standard-cell rows, which are the core less the macros and
their 1 um halos, so that no point of the rows lies more than 40 um from a
group. Distances are Manhattan, as a wire runs.

The groups stand on a checkerboard. Rows of groups lie one step apart,
groups lie two steps apart within a row, and every other row is shifted by
one step. In a lattice cell with sides ``sx`` and ``sy``, two opposite
corners hold groups, and the point farthest from both lies
``(sx + sy) / 2`` away. The die's sides are cut into whole steps of at most
40 um, 12 across the 462.24 um width and 6 up the 231.12 um height, so
both steps are 38.52 um and no point of an open die lies more than
38.52 um from a group. A lattice point that falls on a macro, its halo or
a rail jumper of the power grid moves to the nearest free stretch of a row.
A group is then added at the point farthest from every group until none
lies beyond 40 um, and the layout stops if one still does. The distance is
computed at every micrometre along every fourth row and at both ends of
every row piece.

Each group holds the cells in the table below, all LVT, like the flow's own
buffers, ties and flip-flops. A fix in metal cannot change a cell's
implant, so the fastest flavour is kept at hand.

================  ========================  =====================================
Role              Cell                      Note
================  ========================  =====================================
Inverters         ``INVx2``, ``INVx4``      two strengths
Buffers           ``BUFx2``, ``BUFx4``      two strengths
NAND, NOR         ``NAND2x1``, ``NOR2x1``
AND-OR, OR-AND    ``AO21x1``, ``OA21x2``
2:1 mux           ``AO22x1``, ``INVx1``     the kit has no mux cell, so the
                                            inverter gives the inverted select
Scan flip-flop    ``SDFHx1``                the flow's scan flip-flop, on a
                                            leaf of the ``clk`` tree
Tie               ``TIELOx1``               holds every input of the group low
================  ========================  =====================================

The 12 cells of a group stand side by side in one row, 4.70 um long, with
the tie cell in the middle. Every input is tied low and every output is
left open. A spare is named ``spare_<group>_<role>`` and its tie net
``spare_<group>_tie_low``, so that checks can except them by name. The
spares are fixed in place, and repair may not touch the gates, the ties or
the tie nets. The flip-flops join the ``clk`` net after global placement
and before the clock tree is built, so that the tree builder takes them as
leaves. They are not held from repair, because the tree builder cannot
connect a held cell. A spare flip-flop is therefore clocked, with its data,
scan enable and scan input tied low, and is on no scan chain.

On the frozen floorplan the place stage puts 49 groups, 41 of them on the
lattice and 8 added, with 588 cells, and the farthest point of the rows
lies 39.0 um from a group (commit 58a709e).

The project's checks leave the spares out by name where their tied inputs
and open outputs would otherwise count, and each prints how many it left
out. The table below gives each check's treatment of the spares.

=========================  ==========================================  ===========================
Check                      Treatment                                   Reason
=========================  ==========================================  ===========================
Floorplan check, chains    spare flip-flops are left out of the        on no chain
                           placed flip-flops the chains must hold
Scan shift simulation      spare flip-flops are left out of the count  on no chain
                           that the chains must hold, and the spoiled
                           copy never cuts one
Route check, clocks and    no exception. Every spare flip-flop must    clocked on a leaf of the
endpoints                  be reached by ``clk``, and its tied inputs  ``clk`` tree
                           are not listed as unconstrained
Route check, unrouted      open outputs belong to no net and are       outputs open on purpose
nets                       counted apart, and the tie nets are held
                           to the rule like any other net
=========================  ==========================================  ===========================

The equivalence proofs take the layout netlist with the spares in. A spare
flip-flop needs no partner in the RTL, since registers are matched freely,
and no spare reaches an output. The proofs of the routed and of the
released netlist passed so, on the layout of commit 58a709e.

12 Power grid
=============

12.1 Structure
--------------

The standard-cell rows take their supply from M1 and M2 rails, and the SRAMs
from their own M4 supply stripes. Both are joined by via stacks to an M9
mesh of narrow vertical straps, and M8 bands across the die join the straps
of each net. M3 to M7 carry only the stacks and short M3 jumpers, so that
signal routing keeps them. The grid is drawn as in the table below.

=====================  ========================================================
Part                   Drawing
=====================  ========================================================
M1 and M2 rails        18 nm, on every row boundary
M9 straps              2.0 um wide, one of each net every 6.48 um, VSS and
                       VDD alternating 3.24 um apart
M8 bands               1.4 um tall across the die, one of each net every 18
                       rows (4.86 um), 1.03 um apart, each covering five
                       rails
Rail stacks            M2 to M9, three cuts across in V2 to V4 and V8 and one in
                       V5 to V7, under every other strap of the rail's net,
                       alternating from rail to rail; under every strap on
                       rail pieces shorter than 40 um
SRAM stacks            M4 to M9 where a strap crosses a supply stripe of its
                       net, at least two straps of each net a macro
Rail jumpers           M3, 18 nm wide and 0.54 um long, from a rail under a band
                       of the other net to the next rail of its own net,
                       0.18 um beside the stack column
=====================  ========================================================

The deck allows M9 and M8 at most 2 um wide, and M8 wider than 1 um must
stand at least 1 um from its neighbour along a long run, which sets the band
period. M3 shapes must be rectangles, so a jumper never touches the wide M3
landing of a stack. No rail stack stands within 2.5 um of an SRAM's pin edge
beside one of its pin groups, whose pins fill every M4 track there. Beside
the gaps between the groups and past the ends of the macro, stacks stand at
the edge, since the SRAM clock buffers gather there.

12.2 Feed model
---------------

The static drop of at most 3% a rail counts the whole path from the package.
It is measured from feed points at the parent's bumps, taken as one bump a
rail every 50 um, whose current enters the M9 straps of its net under its
16 um pad. Measuring from the whole length of the M9 straps would leave out
the parent's own drop from the bumps to those straps, which would then add
to the block's 3%. This feed model is an integration assumption
(Vallenar-LSU Integration Notes, section 5). On the frozen outline the
50 um grid gives 45 VDD bumps and 36 VSS bumps, which meet 115 and 88 strap
points.

12.3 Supply current
-------------------

A macro's clock runs only in the cycles whose chip enable is high (section
3.2), and in every cycle of mode ``shift``. The sign-off power check composes
a macro's power from two parts: the power that the SRAM's Liberty view
gives on the workload, and 0.65 mW a macro that this specification adds for
the rest of an access (limit ``macro_mw``). The Liberty part is the clock
pin's internal energy of 2.69 pJ an edge (3.23 mW when the clock runs in
every cycle at 1.2 GHz), 0.13 mW of leakage and under 0.03 mW of pin
switching. The power of one macro follows from the share ``a`` of the
workload's cycles in which its chip enable is high, as below.

================================================  ==============
Macro                                             Power (mW)
================================================  ==============
Chip enable high in a share ``a`` of the cycles   0.78 + 3.23 a
Clock running in every cycle (``a`` = 1)          4.01 to 4.04
Idle, clock stopped (``a`` = 0)                   0.78
================================================  ==============

The idle figure is above the macro's idle power of 0.4 mW, because the
added 0.65 mW is charged whether or not the macro is accessed.
The 30 gates' own power is at most about 0.1 mW together, with every gate
enabled in every cycle (from the gate's TT Liberty view). The figures are
estimates, since the SRAM has only an abstract Liberty model.

The table below gives the drop check's power at TT on the testbench's
sustained workload, as run 15 measured it on the finished layout of run 12,
before the macro clocks were gated. Every macro was then clocked in every
cycle, so the figures bound the currents of the gated design.

========================  ==========
Part                      Power (mW)
========================  ==========
30 macros, Liberty        101.3
30 macros, added 0.65      19.5
Logic and clock tree       31.7
Total                     152.5
========================  ==========

At 0.7 V the 152.5 mW is 218 mA a rail, 4.8 mA a VDD bump and 6.1 mA a VSS
bump on average.

13 Scan
=======

Full scan replaces every flip-flop with an ``SDFH`` cell after synthesis.
There are 16 chains: chains 0 to 14 hold ``clk`` flip-flops and chain 15 the
``ring_clk`` flip-flops. No chain mixes the clock domains or ends on the
first stage of a synchronizer. ``scan_en`` also drives the test enable of
every clock gate. The spare flip-flops of section 11.5 are on no chain.

14 Protocol models
==================

The link and the pipeline's replay rules are model-checked (``make model``)
at the smallest size at which requests collide. The message model covers the
link with one message a step, and a message that a state does not expect is
an error. The pipeline model covers the tables that the miss buffers and the
store queue read and write, cycle by cycle, with only the stalls and bypasses
of this document. Both check ownership, data, order and deadlock.

They must cover these cases, and each counterexample becomes a test of the
testbench:

#. a back-invalidate for a line whose fill is still arriving,
#. a back-invalidate for a line in a write-back line,
#. a back-invalidate or eviction of a line that a queued store or shadow
   write still needs,
#. two misses to one line, two misses to one set that both want a victim, and
   a miss to a set whose victim is dirty with write-back credits at zero,
#. a load and an older store or shadow write to the same bytes in
   consecutive cycles, including a store that later fails its check,
#. a flush or commit while misses and queued stores are pending,
#. a miss to a line whose write-back or back-invalidate answer has not yet
   been credited,
#. a load that misses and waits while a younger store or shadow write to its
   bytes or granule is queued,
#. the cases S1 to S6 of section 8.

The message model's L2 fails a request that is presented for a line whose
back-invalidate it has handed over and whose answer it has not yet received.
On the block's side a request is picked in the cycle before the edge that
loads it onto the pins, with ``l2_binv_ready`` low in that cycle, so that no
back-invalidate is accepted at the loading edge. No request is picked for a
line while a back-invalidate of it is accepted and not answered, or while
its answer stands in a write-back line. A request already presented when the
back-invalidate of its line is accepted stays on the pins (Interface
Specification, sections 5.4 and 5.5).

Both models pass at the sizes below (``make model``, 4 threads, at commit
b0d69e2, with a sign-off run on the machine beside it). Each rule that a
model states as a constant is also turned off in a copy, which must fail,
and all sixteen copies do. The copies without the wait for a back-invalidate
(link_no_binv_wait) and without the low ready before a load
(link_binv_load_edge) search on one thread, so that each gives the same
shortest trace in every run. Both shortest traces, through a clean copy in
the other cache, are cases of the testbench run ``binv_load_edge``, and a
longer trace of link_no_binv_wait, through a dirty copy's victim
write-back, is the run ``binv_victim_wait``. The copy that drops a failed refetch, as release
1.0 does (pipeline_refetch_drop), breaks the check that every store a load
has seen reaches the cache, within 16 cycles.

==================  ============================================  ===========  ========
Run                 Size                                          States       Time (s)
==================  ============================================  ===========  ========
link_one_line       1 line, data and metadata, other core         59,186       1
link_two_lines      2 lines, data only                            6,126,384    190
link_request_ready  2 lines, data only, no other core, 2 fill     3,108,444    103
                    credits, room for 1 request in the L2
pipeline_two_ways   2 lines, 2 ways, 2 queue entries, 1 slot,     1,184,430    145
                    fill errors, no liveness pass
pipeline_one_way    2 lines, 1 way, 2 queue entries, 1 slot,      500,794      240
                    fill errors
pipeline_two_slots  2 lines, 1 way, 2 queue entries, 2 slots,     1,056,435    92
                    fill errors, no shadow writes, no liveness
                    pass
==================  ============================================  ===========  ========

The liveness pass at two ways and at two slots runs outside ``make model``
(``make model-liveness``). Both runs passed at commit 466ee21 on two
threads, with the results below.

===========================  =====================================  ===========  ========
Run                          Size                                   States       Time (s)
===========================  =====================================  ===========  ========
pipeline_two_ways_liveness   as pipeline_two_ways, liveness pass    1,184,430    921
pipeline_two_slots_liveness  as pipeline_two_slots, liveness pass   1,056,435    747
===========================  =====================================  ===========  ========

The pipeline model gives the L2 an error on any fill, also on every retry.
A passed entry that has held its line is kept when its refetch fails and
asks again as the head, an entry that has never held its line is dropped
when its first fill fails, and a load whose own fill fails returns code 4.
A load that overlaps a passed store without its line waits for it. The
erratum needs two waiting slots, because with one slot the drain always
starts before an eviction can follow a forward. The two-slot run leaves out
shadow writes. In ``make model`` the two-way and two-slot runs also leave
out the liveness pass, which takes each past five minutes, and ``make
model-liveness`` runs them with it.
An error is given on the last beat only, since a fill with an error on
either beat ends only after its last beat, and whether an entry is kept is
judged on its status at the start of the cycle, so an entry whose check
passes in the cycle of the error is dropped. No load can have seen it.

The models leave out addresses beyond two lines, the fill buffers' capacity,
the ``FAULT_BUS`` count, metadata fills and their errors, back-invalidates in
the pipeline model (its victim pick stands for both), a second load pipe,
byte lanes and fairness. The liveness check asks only that an idle state be
reachable, so starvation is not checked, and because a fill can always
succeed, an L2 that fails every refetch is a livelock that the check does
not report. The registered ``l2_req_ready`` is modelled in
link_request_ready alone, with one clock edge as one step of the request
channel. The other link runs give the L2 room for every request, so that
their ready is always high, because the ready registers took link_two_lines
past five minutes.
The message model accepts a back-invalidate at any step except between a
request's pick and its loading edge, so it leaves out the other reasons for
which ``l2_binv_ready`` is low, among them the limit on accepted
back-invalidates whose answers have not yet left, and the bound of
Interface Specification, section 5.4, on how often waiting requests hold
ready low.

Writing and running them settled six rules. The block returns the credit of
a line's last fill beat before it sends a write-back of that line, and the L2
must accept such a write-back. Data and metadata misses to one physical line
are served in allocation order. A victim's dirty state is taken only after
the last drain that can still be granted on its way. Shadow writes drain only
after their check result, like stores. A miss waits while its line is a
picked dirty victim that has no write-back line yet. The L2 lowers
``l2_req_ready`` while it still has room for one more request, since the
block takes a request on the ready that it registered one cycle earlier.
Each counterexample is a case of the ``miss_order``, ``binv``,
``credits_zero`` or ``random`` runs of the testbench, except the last. Its
case needs an L2 with bounded room, which the testbench's L2 model does not
have, so the testbench only checks that every request is taken on the
registered ready.
