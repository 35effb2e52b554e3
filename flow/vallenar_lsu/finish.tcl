# ============================================================================
# finish.tcl  --  fill, final views and extracted timing
# ============================================================================
flow_load_stage route
flow_read_constraints 1
set folder [file join $flow(build) finish]
file mkdir $folder

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
flow_save finish
write_verilog [file join $folder $flow(top).v]
write_verilog -include_pwr_gnd [file join $folder $flow(top)_pg.v]
write_sdc [file join $folder $flow(top).sdc]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
write_spef [file join $folder $flow(top).spef]
report_checks -path_delay max -group_path_count 20 -digits 1 > [file join $folder setup_extracted.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [file join $folder hold_extracted.rpt]
set out [open [file join $folder extracted.rpt] w]
puts $out [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $out [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $out [format "hold_wns_ps  %.1f" [sta::worst_slack -min]]
close $out
flow_report_banks finish
