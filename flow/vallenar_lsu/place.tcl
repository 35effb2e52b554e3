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
# Global placement
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell $flow(buffer_cell)
global_placement -timing_driven -density $flow(place_density)
flow_save place global

if {[info commands scan_stitch] ne ""} {
  scan_stitch
} else {
  puts "place: no scan stitch, chains stay open"
}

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
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
flow_report_banks place
flow_save place
