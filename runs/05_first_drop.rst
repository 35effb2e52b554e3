======================================
Run 05: the flow's first drop analysis
======================================

The flow's own drop analysis was run on the power grid of the first unit
netlist, with the parent's bumps modelled as 16 um pads every 50 um on each
rail (``set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16``).
On the routed layout it read 113 mW at SS, 84% of it in the 30 SRAMs by
their Liberty, and a worst drop of 79.4 mV on VDD, 12.6% of 0.63 V. The
worst points were the SRAM supply pins::

   u_dbank1.u_lo.u_macro,VDD,M1,16.6250,71.2320,0.550601

Feeding every M9 strap in place of the bumps gave the same 12.37% on the
grid alone, so the loss lies below M9: in the analysis the SRAM current
enters one point of its M4 pin and has to reach the nearest stacks along
the stripe. The SRAM's own metal is modelled from its LEF and is 8.2% short
of the grid at worst (PSM-9101).

Trials on the grid alone, with only the SRAMs drawing current (101 mW):

=================================  ==========  ==============
M9 straps                          Drop (mV)   Drop (% of VDD)
=================================  ==========  ==============
1.0 um, a pair every 12.96 um      78.0        12.37
0.8 um, a pair every 6.48 um       43.9        6.97
2.0 um, a pair every 12.96 um      43.1        6.83
1.0 um, a pair every 6.48 um       35.6        5.65
=================================  ==========  ==============

No change was made. The first two denser grids take 25 to 31% of the
vertical tracks of M3 to M7 under their stacks, against 15% now, and the
gain rests on how the analysis spreads an SRAM's current over its pin.
Sign-off's own drop check spreads 4 mW over each SRAM instance and feeds
the grid from the points in ``signoff/vallenar_lsu_power.toml``; it could
not run on this netlist (see run 07). The grid is decided by that check on
the full netlist.
