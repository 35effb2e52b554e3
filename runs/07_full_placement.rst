==================================================
Run 07: first placement of the full-size netlist
==================================================

The store queue and miss buffers were the last units written. This run took
the whole RTL, at SQ_DEPTH 32, through synthesis, floorplan, power grid, scan
swap and stitch, and placement (``make place``), and a second run at SQ_DEPTH
10 through the same stages.

Figures
=======

The table gives the placement report of both runs at SS.

=====================  ==============  ==============
Figure                 SQ_DEPTH 32     SQ_DEPTH 10
=====================  ==============  ==============
synthesized cells      180,422         145,129
placed cells           225,793         186,788
outline (um)           483.84 x 241.92 (from the 32-entry netlist)
utilization            66.2%           66.4%
setup WNS (ps)         -515.0          -618.5
setup TNS (ps)         -1,123,493      -899,583
hold WNS (ps)          -35.3           -31.6
SLVT share             11.6%           14.4%
=====================  ==============  ==============

Synthesis by unit (32 entries) gave 73,426 cells in the miss buffers and
55,790 in the store queue, against 9,000 and 22,000 planned. The rest of the
block is close to its estimate.

Cause
=====

The worst path runs from ``u_sq.entry_valid[29]`` to ``u_sq.miss_line[26]``
through about 50 cells: the store queue picks its miss request by a priority
chain over every entry in one cycle. Synthesis reported the clock missed by
about 709 ps and sized the whole netlist for speed, which also inflates the
cell count.

Next
====

The queue's request and drain picks need a registered, tree-shaped choice,
and the miss buffers' waiting slots a smaller form. The floorplan check and
the early sign-off (lock, placement, sdc, constrained, exceptions) pass on
the placed DEF of the 32-entry run. Clock tree and routing were not run on
this netlist.
