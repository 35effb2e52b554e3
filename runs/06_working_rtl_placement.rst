================================================
Run 06: placement of the store queue in progress
================================================

The store queue and the miss buffers were being written and were not yet
committed. A copy of the working RTL was synthesized at ``SQ_DEPTH`` 10,
the least depth the plan allows, and placed, to see the full design's
size, outline and timing before it lands. The figures belong to that copy
alone.

Size
====

Synthesis at the slow corner gave the counts below. The units run keeps
each unit as a module and so counts somewhat more than the flat run.

=================================  ==========  ==========
Netlist                            Cells       Registers
=================================  ==========  ==========
flat, SQ_DEPTH 10                  151,399     25,426
flat, SQ_DEPTH 32, earlier copy    180,202     30,634
units, SQ_DEPTH 10                 149,915
miss buffers in it (u_mb)          74,133
store queue in it (u_sq)           21,479
request crossbar in it             6,023
=================================  ==========  ==========

The plan counted 9,000 cells for the miss buffers and 22,000 for a 32-entry
queue. With the miss buffers at eight times their estimate no depth in the
allowed range comes near 85,000 cells, and the design lies above the
110,000 cells that sign-off fits on this machine at one level.

Timing
======

The outline came to 466.56 x 233.28 um with 26.8 um pair channels. After
placement, repair and legalization::

   flow: vallenar_lsu stage=place setup_wns_ps=-372.4 setup_tns_ps=-775323.8
         hold_wns_ps=-31.4 cells=189089 utilization_pct=66.4 vt_SL_pct=12.5

Synthesis had already missed the clock by 612 ps. The worst paths lie inside
the two new units, not on the crossbars:

========  ===================================  ===================================
Slack     From                                 To
========  ===================================  ===================================
-372.4    ``u_sq.drain_base[2]``                ``u_sq.drain_base[3]``
-344.0    ``u_mb.entry_physical[138]``          ``u_mb.entry_state[16]``
-343.1    ``u_sq.head[0]``                      ``u_sq.head[3]``
-338.4    ``u_mb.flush_data_todo[4]``           ``u_mb.wb_addr[67]``
-333.2    ``u_mb.entry_drop_physical[242]``     ``u_mb.entry_drop_valid[7]``
-327.3    ``u_mb.tag_entry[2]``                 ``u_mb.data_pending[378]``
========  ===================================  ===================================

The first path passes 39 cells in one cycle. The request paths into the two
farthest metadata banks, about 620 and 570 um from the load pipe 0 pins, kept
24.0 and 59.0 ps; the worst request path into any SRAM was the tag SRAM of
load pipe 0 (-110.4 ps), and the worst path out of an SRAM left the store
pipe's metadata tag (-306.2 ps), through logic of the new units.

Checks run
==========

The early sign-off run on this placed DEF passed all that it judges: lock,
placement (taps on all 189,169 cells), sdc, constrained and exceptions, in
both modes, with 118,750 timed endpoints. The endpoints that run 02 left
unconstrained behind constant clock gate enables were timed here, since
the store drain and the fills now drive those enables.

Not checked
===========

This copy was not carried past placement, and its figures stand for no
committed state of the RTL.
