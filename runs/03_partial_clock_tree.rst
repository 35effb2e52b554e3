============================================
Run 03: clock tree of the first unit netlist
============================================

The clock stage was brought up on the placement of run 02 (33,284
synthesized cells, no store queue or miss buffers). It decided how the
SRAMs join the register tree and how scan enable is treated in the flow.

Cause
=====

In the first tree each SRAM hung on the input net of the nearest
last-level buffer through a buffer of its own. Hold then failed by up to
148.8 ps, on paths from ``scan_en``, which the flow had given an input delay
of 100 ps so that shift paths would be repaired. Repair put 9,785 hold
buffers into the scan enable tree and still left -32.2 ps.

With scan enable cut from the flow's timing, hold before repair read
-89.6 ps at FF, into the tag SRAMs' address pins. The SRAMs were clocked
after their registers, not ahead of them::

   183.9 ^ u_front_lp0.c1_va[15]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
   231.8 ^ u_tag_lp0.u_mtag.u_macro/clk (fakeram7_64x256)
    66.4  300.8   library hold time

The last-level net was too deep: one tree buffer less than the registers,
plus the SRAM's own buffer, left no lead.

Fix
===

The SRAM's buffer is now fed from the nearest tree net whose late arrival
is at least 50 ps plus an estimated 35 ps buffer delay ahead of the nearest
last-level buffer. The lead is reported for every SRAM (``sram_clocks.rpt``);
in this run it ranged from 30.6 to 217.3 ps, since the choice is among
discrete tree levels. Delay cells were freed for hold repair and the flow's
own hold margin of 6 ps was dropped, because the sign-off aim already
counts crosstalk (RSZ-9967 named 1,065 ends that missed the margin alone).
The tree's skew was bounded to 30 ps, which left this tree unchanged.

=====================================  =========  ===========  ==========  ===========
Figure                                 First      No scan_en   SRAM lead   Delay cells
=====================================  =========  ===========  ==========  ===========
hold WNS before repair (ps)            -148.8     -89.6        -104.4      -104.4
hold buffers inserted                  9,785      9,895        8,210       8,769
hold WNS after repair (ps)             -32.2      -56.3        1.3         -0.1
setup WNS after repair (ps)            -47.9      -76.3        -105.0      -87.1
cells after the stage                  49,237     49,418       47,648      47,758
=====================================  =========  ===========  ==========  ===========

What is left
============

Most hold buffers still sit on scan links. In the last run 2,092 of the
repaired ends were SDFH scan inputs, where a flop on the free tree feeds
one behind a clock gate. One such link launched at 342.1 ps and captured at
428.1 ps at SS with derates; the tree builder reported 31.5 ps of skew by
its own model, so the difference lies in the gated branches under the
timer's estimate and derates. Ordering the chains by clock branch as well as
by place would remove most of these buffers.

The worst setup paths after the tree were a port feeding a clock gate
enable directly (``lp0_req_valid`` to ``u_front_lp0.u_c1_gate``, -99.5 ps),
input ports whose first register is clocked 63 ps before the mean
arrival (``lp0_req_pa[3]`` to ``u_front_lp0.c1_pa[3]``, -85.0 ps, with four
hold buffers on it), and the replay select of the return crossbar
(``u_front_lp1.c4_replay_meta_valid`` to ``u_return_xbar.lp1_meta[3]``,
-105.0 ps). Sign-off also holds port registers to 5% of the period from
the mean arrival, which the first of these misses.
