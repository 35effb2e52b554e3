# ============================================================================
# floorplan.tcl  --  outline, macro pairs, pins, rows and taps
# ============================================================================
flow_read_netlist [flow_stage_file synth v]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is the frozen one of the settings, 2:1 with the long side
# north. Its sides are whole multiples of 2.16 um, which holds whole rows
# (0.27 um), M4 tracks (0.048 um) and sites (0.054 um).
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
lassign $flow(outline) width height
set grid_step 2.16
foreach side [list $width $height] {
  if {abs($side / $grid_step - round($side / $grid_step)) > 1e-6} {
    error "floorplan: outline side $side um is no multiple of $grid_step um"
  }
}
set start_utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, outline %.2f x %.2f um, utilization %.1f%% before taps" \
  $cell_area $macro_area $width $height [expr {100 * $start_utilization}]]

initialize_floorplan -site $flow(site) \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $flow(platform)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro pairs
# ----------------------------------------------------------------------------
# Every macro stands in R0 or MY, so that its M4 pins lie on a vertical edge.
# Two macros face each other across a channel that holds their logic, and
# pairs stand back to back. Five pairs fill the width, which sets the channel.
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth]  / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set columns      5
set pair_pitch   [expr {$width / $columns}]
set channel      [expr {$pair_pitch - 2 * $macro_width}]
puts [format "floorplan: pair pitch %.3f um, channel %.3f um" $pair_pitch $channel]

proc find_macro {pattern} {
  foreach inst $::macros {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro matches $pattern"
}

# Stacked pairs keep 0.96 um apart (20 M4 tracks): the lowest pin of one
# SRAM lies 0.048 um above its edge, too close to the supply stripes of the
# one below for the router's access wires.
set stack_gap 0.96

# Column counts from the west, row from the south; the north band is the
# row just under the pins. Origins are kept on the 0.048 um M4 grid, so the
# macro pins meet the tracks.
proc place_pair {west east column row} {
  set x [expr {$column * $::pair_pitch}]
  if {$row eq "north"} {
    set y [expr {$::height - $::macro_height}]
  } else {
    set y [expr {$row * ($::macro_height + $::stack_gap)}]
  }
  set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
  set east_x [expr {$x + $::pair_pitch - $::macro_width}]
  foreach {inst orient left} [list $west MY $x $east R0 $east_x] {
    $inst setOrient $orient
    $inst setLocation [um $left] [um $y]
    $inst setPlacementStatus FIRM
  }
}

# Data banks take the eight places nearest the load pipes, metadata banks
# the four toward the L2 pins in the east.
set data_places {{0 2} {0 1} {1 1} {0 0} {1 0} {2 1} {2 0} {3 1}}
set meta_places {{3 0} {4 2} {4 1} {4 0}}

for {set bank 0} {$bank < 8} {incr bank} {
  set lo [find_macro "^u_dbank${bank}\\W+u_lo\\W"]
  set hi [find_macro "^u_dbank${bank}\\W+u_hi\\W"]
  place_pair $lo $hi {*}[lindex $data_places $bank]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set west [find_macro "^u_mbank[expr {2 * $pair}]\\W"]
  set east [find_macro "^u_mbank[expr {2 * $pair + 1}]\\W"]
  place_pair $west $east {*}[lindex $meta_places $pair]
}

# Each pipe's data and metadata tags, under that pipe's pins.
set column 0
foreach pipe {lp0 lp1 sp} {
  set dtag [find_macro "^u_tag_${pipe}\\W+u_dtag\\W"]
  set mtag [find_macro "^u_tag_${pipe}\\W+u_mtag\\W"]
  place_pair $dtag $mtag $column north
  incr column
}

foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The north edge carries the neighbour's order from west to east. Within an
# interface the ports follow the port table, bit 0 westmost. Pins alternate
# between M5 and M7 so that neither layer is crowded at the edge.
set north_order {
  lp0_req_valid lp0_req_id lp0_req_va lp0_req_pa lp0_req_size lp0_req_signed
  lp0_req_ready lp0_resp_valid lp0_resp_id lp0_resp_data lp0_resp_fault
  lp1_req_valid lp1_req_id lp1_req_va lp1_req_pa lp1_req_size lp1_req_signed
  lp1_req_ready lp1_resp_valid lp1_resp_id lp1_resp_data lp1_resp_fault
  sp_req_valid sp_req_op sp_req_id sp_req_va sp_req_pa sp_req_size sp_req_data
  sp_req_ready
  clk rst_n
  l2_req_valid l2_req_id l2_req_addr l2_req_ready
  l2_binv_valid l2_binv_addr l2_binv_ready
  l2_fill_valid l2_fill_id l2_fill_beat l2_fill_error l2_fill_data l2_fill_credit
  l2_wb_valid l2_wb_kind l2_wb_addr l2_wb_beat l2_wb_data l2_wb_credit
}
set west_order {
  ring_in_valid ring_in_write ring_in_addr ring_in_data
  ring_out_valid ring_out_write ring_out_addr ring_out_data
  ring_clk ring_rst_n
  scan_en scan_in scan_out
}

# Bits of a port in rising index order.
proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  if {![llength $bits]} {
    error "floorplan: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc ordered_pins {names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[port_bits $name]
  }
  return $pins
}

# Pins take the least legal width of their layer and 0.1 um of length.
proc pin_size {layer direction} {
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($::dbu)}]
  return [expr {$direction eq "north" ? [list $width 0.1] : [list 0.1 $width]}]
}

# Pins stand at an even pitch along the north edge, each on a track of its
# layer, in the stretches between the via stacks under the M9 straps, which
# block M5 and M7 down to the rails. Where the top rail ends beside a macro
# of the north band under a strap, pdngen puts that rail's stack off the
# strap centre, anywhere under the strap, so the whole strap width is kept
# free there. The first and last 2 um stay free for the corners.
set north_pins   [ordered_pins $north_order]
set north_margin 2.0
set clearance    0.4
set rail_halo    1.0
set rail_ends {}
foreach inst $macros {
  set bbox [$inst getBBox]
  if {[$bbox yMax] == [um $height]} {
    lappend rail_ends [expr {[$bbox xMin] / double($dbu) - $rail_halo}]
    lappend rail_ends [expr {[$bbox xMax] / double($dbu) + $rail_halo}]
  }
}
set free {}
set x $north_margin
set half_pitch [expr {$flow(strap_pitch) / 2}]
for {set strap $flow(strap_offset)} {$strap < $width} {set strap [expr {$strap + $half_pitch}]} {
  set half_block [expr {$flow(stack_width) / 2}]
  foreach rail_end $rail_ends {
    if {abs($rail_end - $strap) < $flow(m9_width) / 2 + $clearance} {
      set half_block [expr {$flow(m9_width) / 2}]
    }
  }
  set blocked_from [expr {$strap - $half_block - $clearance}]
  if {$blocked_from > $x} {
    lappend free [list $x [expr {min($blocked_from, $width - $north_margin)}]]
  }
  set x [expr {$strap + $half_block + $clearance}]
}
if {$x < $width - $north_margin} {
  lappend free [list $x [expr {$width - $north_margin}]]
}
set free_length 0.0
foreach stretch $free {
  set free_length [expr {$free_length + [lindex $stretch 1] - [lindex $stretch 0]}]
}
set north_pitch [expr {$free_length / [llength $north_pins]}]

set index 0
set stretch 0
set passed 0.0
foreach bterm $north_pins {
  set along [expr {($index + 0.5) * $north_pitch}]
  while {$along > $passed + [lindex $free $stretch 1] - [lindex $free $stretch 0]} {
    set passed [expr {$passed + [lindex $free $stretch 1] - [lindex $free $stretch 0]}]
    incr stretch
  }
  set x [expr {[lindex $free $stretch 0] + $along - $passed}]
  set layer [lindex $flow(pin_layers) [expr {$index % 2}]]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $height] \
    -pin_size [pin_size $layer north] -force_to_die_boundary -placed_status
  incr index
}
puts [format "floorplan: %d north pins at %.3f um" [llength $north_pins] $north_pitch]

# The west edge is covered by bank and tag macros but for the gap between
# the end bank pair and the north band. The ring takes the north end of that
# gap and scan the south end.
set west_pins [ordered_pins $west_order]
set west_top    [expr {$height - $macro_height - 1.0}]
set west_bottom [expr {3 * $macro_height + 2 * $stack_gap + 1.0}]
set west_pitch  [expr {($west_top - $west_bottom) / [llength $west_pins]}]
set index 0
foreach bterm $west_pins {
  set layer [lindex $flow(side_pin_layers) [expr {$index % 2}]]
  set y [expr {$west_top - ($index + 0.5) * $west_pitch}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list 0 $y] \
    -pin_size [pin_size $layer west] -force_to_die_boundary -placed_status
  incr index
}
puts [format "floorplan: %d west pins at %.3f um" [llength $west_pins] $west_pitch]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# Rows keep 1 um from every macro. Rows shorter than 10 um are removed: the
# pair channels are wider, and shorter pieces would only hold their end taps.
set halo 1.0
tapcell -distance 25 \
  -tapcell_master $flow(tap_cell) -endcap_master $flow(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 10

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

flow_save floorplan
