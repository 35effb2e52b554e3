# ============================================================================
# setup.tcl  --  views and settings of vallenar_lsu
# ============================================================================
set flow(platform) $::env(FLOW_HOME)/platforms/asap7
set lib_dir $flow(platform)/lib/NLDM

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Setup is judged at SS and hold at FF. The SRAM has one typical view, which
# both corners read.
proc corner_liberty {corner} {
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
  }
  lappend files $::lib_dir/fakeram7_64x256.lib
  return $files
}
set flow(liberty) [dict create slow [corner_liberty SS] fast [corner_liberty FF]]

set flow(lef) [list \
  $flow(platform)/lef/asap7_tech_1x_201209.lef \
  $flow(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $flow(platform)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $flow(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $flow(platform)/lef/fakeram7_64x256.lef]

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
set flow(sdc)               constraints/vallenar_lsu_func.sdc
set flow(scan_enable)       scan_en

# The platform leaves M8 and M9 without resistance, which stops the flow's
# own drop analysis. Values are those of the extraction rules.
set flow(upper_layer_rc) {M8 8.4e-3 1.6e-1 M9 8.9e-3 1.6e-1}

# Clock wires are estimated on M5, whose resistance is far below the
# platform's generic clock value.
set flow(clock_wire_layer) M5

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set flow(site)          asap7sc7p5t
set flow(tap_cell)      TAPCELL_ASAP7_75t_L
set flow(tie_high)      {TIEHIx1_ASAP7_75t_L H}
set flow(tie_low)       {TIELOx1_ASAP7_75t_L L}
set flow(buffer_cell)   BUFx4_ASAP7_75t_L

# The tree is built of SLVT cells, and the clock gates are moved to SLVT,
# which took the latest register from 408 to 354 ps at the tree stage and
# left the SLVT share at 16%.
set flow(clock_buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set flow(clock_max_skew)    30.0

# Gate copies at the register clusters: registers a copy, the span of a
# cluster's box (width plus height, um), and the copy's cell
set flow(gate_cluster_size) 24
set flow(gate_cluster_span) 40.0
set flow(gate_copy_cell)    ICGx4_ASAP7_75t_SL

# A slew aim of 55 ps at SS, under sign-off's 60 ps at typical, cuts the
# tree from 14 levels to 13 and its insertion delay by about 70 ps, and with
# it the derate on unshared clock paths.
set flow(clock_max_slew)    55.0

# SRAM clock lead over its launch registers at SS, the first estimate of
# its own buffer's delay and of the clock wire from the tree to it, the
# longest wire of a small tap buffer, the share of the way from the tree
# towards the SRAM at which a tap stands, and the cell that delays an SRAM
# clocked too early
set flow(sram_clock_buffer)         BUFx8_ASAP7_75t_SL
set flow(sram_clock_tap_buffer)     BUFx4_ASAP7_75t_SL
set flow(sram_clock_far_tap_buffer) BUFx12_ASAP7_75t_SL
set flow(sram_clock_lead)           40.0
set flow(sram_clock_lead_tolerance) 8.0
set flow(sram_clock_buffer_delay)   60.0
set flow(sram_clock_wire_delay)     0.1
set flow(sram_clock_reach)          60.0
set flow(sram_clock_tap_share)      0.3
set flow(sram_clock_delay_cell)     BUFx2_ASAP7_75t_L
set flow(hold_cells)    {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill comes in every flavour, since filler must match the implant of the
# cells beside it.
set flow(fill_cells) {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend flow(fill_cells) ${cell}_ASAP7_75t_$flavour
  }
}

# Small cells crowd the pins, and flops without a scan twin must not come
# back through repair. The HB delay cells, which the first pattern bars, are
# freed for hold repair alone.
set flow(dont_use) {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* ICG*
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set flow(signal_layers) M2-M7
set flow(clock_layers)  M5-M7
set flow(pin_layers)    {M5 M7}
set flow(side_pin_layers) {M4 M6}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Width and height of the outline frozen at RTL freeze, in um. The LEF
# abstract and the pins that the parent places follow it, so a change of the
# netlist moves the utilization and never the die.
set flow(outline)       {462.24 231.12}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set flow(utilization)   0.62
set flow(place_density) 0.70
set flow(channel_mouth_height)  14.0
set flow(channel_mouth_density) 50
set flow(hold_margin)   0.0
set flow(port_register_halo) 1.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# One group, by role. The kit has no mux cell, so the 2:1 mux is an AO22
# with its own inverter for the select. Spares are LVT, like the flow's own
# buffers, ties and flip-flops. A fix after tape-out cannot change a cell's
# implant, so the fastest flavour is kept at hand.
set flow(spare_cells) {
  inv_small   INVx2_ASAP7_75t_L
  inv_large   INVx4_ASAP7_75t_L
  buf_small   BUFx2_ASAP7_75t_L
  buf_large   BUFx4_ASAP7_75t_L
  nand        NAND2x1_ASAP7_75t_L
  nor         NOR2x1_ASAP7_75t_L
  and_or      AO21x1_ASAP7_75t_L
  or_and      OA21x2_ASAP7_75t_L
  mux         AO22x1_ASAP7_75t_L
  mux_select  INVx1_ASAP7_75t_L
  flop        SDFHx1_ASAP7_75t_L
}

# Longest lattice step and the reach within which every point of the rows
# must have a group, in um, and the most groups added where the lattice
# leaves a gap
set flow(spare_pitch)       40.0
set flow(spare_reach)       40.0
set flow(spare_fill_groups) 20

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M9 straps of 2 um, the deck's widest, alternate VSS and VDD every half
# pitch, on stacks of three cuts across. Pins keep clear of the stacks. M8
# bands 1.4 um tall, one of each net every eighteen rows, each cover five
# rails. M8 wider than 1 um must keep 1 um from its neighbour, so the bands
# stand 1.03 um apart. Widths and pitches come from the drop analysis with
# the bump feed points.
set flow(strap_pitch)     6.48
set flow(strap_offset)    1.62
set flow(m9_width)        2.0
set flow(stack_columns)   3
set flow(stack_width)     0.6
set flow(short_rail)      40.0
set flow(m8_band_height)  1.40
set flow(m8_band_period)  18
set flow(m8_band_rows)    {VSS {0} VDD {9}}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set flow(route_adjustment) {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
