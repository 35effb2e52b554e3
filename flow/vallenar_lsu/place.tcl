# ============================================================================
# place.tcl  --  scan swap, timed placement, repair and legalization
# ============================================================================
flow_load_stage pdn
flow_read_constraints 0
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
# The scan script swaps every DFFHQN for its SDFH twin before placement and
# stitches the chains by place after the first global placement.
set scan_script [file join [file dirname [info script]] scan.tcl]
if {[file exists $scan_script]} {
  source $scan_script
}
if {[info commands scan_swap] ne ""} {
  scan_swap
} else {
  puts "place: no scan swap, flip-flops stay plain"
}

# ----------------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------------
# An SRAM's 256 read data pins fill every M4 track of the lowest 12.3 um of
# its pin edge, and the two SRAMs of a pair face each other across their
# channel. Global placement holds cells there to half density, so that the
# wires out of the pins find room before they turn along the channel. The
# blockages are removed after it, since the channel's taps stand in them and
# the legalizer refuses fixed cells under a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set mouths 0
foreach west $srams {
  if {[$west getOrient] ne "MY"} {
    continue
  }
  set west_box [$west getBBox]
  set east_edge ""
  foreach east $srams {
    set east_box [$east getBBox]
    if {[$east getOrient] eq "R0" && [$east_box yMin] == [$west_box yMin]
        && [$east_box xMin] > [$west_box xMax]
        && ($east_edge eq "" || [$east_box xMin] < $east_edge)} {
      set east_edge [$east_box xMin]
    }
  }
  if {$east_edge eq ""} {
    continue
  }
  set y_min [expr {[$west_box yMin] / double($dbu)}]
  create_blockage -region [list [expr {[$west_box xMax] / double($dbu)}] $y_min \
    [expr {$east_edge / double($dbu)}] [expr {$y_min + $flow(channel_mouth_height)}]] \
    -max_density $flow(channel_mouth_density)
  incr mouths
}
puts "place: $mouths channel mouths held to $flow(channel_mouth_density)% density"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# Registers of the ports, and the repeater between port and register, are
# fixed beside their pins while the rest is placed, so that the pin's budget
# is not spent on a wire into the die. They are found before the port
# buffers go in, which would add a second repeater on every output, and are
# freed for legalization.
flow_place_port_registers $flow(port_register_halo)
buffer_ports -buffer_cell $flow(buffer_cell)
global_placement -timing_driven -density $flow(place_density)
flow_release_port_registers
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
flow_save place global

if {[info commands scan_stitch] ne ""} {
  scan_stitch
} else {
  puts "place: no scan stitch, chains stay open"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Spares go in after global placement and before the tree is built, so that
# every spare flip-flop becomes a leaf of the clk tree.
source [file join [file dirname [info script]] spares.tcl]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
flow_save place repair

repair_timing -setup -repair_tns 100
flow_save place timing

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Legalizing moves cells off the estimate that repair worked on, so a second
# round of repair follows on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
flow_buffer_bare_inputs
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
flow_report_banks place
flow_save place
