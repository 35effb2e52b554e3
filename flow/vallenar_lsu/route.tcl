# ============================================================================
# route.tcl  --  global route, repair, detailed route, antennas and fill
# ============================================================================
flow_load_stage cts
flow_read_constraints 1
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set folder [file join $flow(build) route]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The lower layers lose part of their tracks to cell pins and the rails;
# the crossbars run on M5 to M7.
foreach {layer adjustment} $flow(route_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $folder congestion.rpt] \
  -critical_nets_percentage 20
estimate_parasitics -global_routing
flow_save route global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Hold is not repaired on global routes. Their clock estimate arrives up to
# 37 ps later than the routed clock, with a spread twice as wide, and the
# repair on it drew 5,179 hold cells into run 18, most of them for misses
# that the routed design does not have. Hold is repaired on the routed
# wires instead.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
flow_buffer_bare_inputs
detailed_placement
global_route -end_incremental -congestion_report_file [file join $folder congestion_repair.rpt]
check_placement -verbose
estimate_parasitics -global_routing
flow_save route repair

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc [file join $folder drc.rpt] -droute_end_iter 64

# The kit has no antenna diode, so the router cures antenna misses with
# bridges to upper layers at the end of its run. What it leaves is routed
# again once with bridges alone.
if {[check_antennas -report_file [file join $folder antenna_routed.rpt]]} {
  detailed_route -output_drc [file join $folder drc_antenna.rpt] -bridge_antennas
  check_antennas -report_file [file join $folder antenna_final.rpt]
}

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
# Repair on global routes buffers long wires by their estimate, and three
# such nets came out over the slew limit at sign-off in run 12. The routed
# design is extracted and repaired again for slew, capacitance and setup,
# and only the nets that changed are routed again.
flow_hook routed_repair

# The repair rounds route their changed nets again, so the router's report
# of the main route is out of date. The report of what is left is written
# from a last check of the finished wires.
detailed_route -check_only -output_drc [file join $folder drc.rpt]
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
flow_report_banks route
flow_report_port_registers [file join $folder port_registers.rpt]
flow_save route
