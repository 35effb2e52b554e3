# ============================================================================
# finish.tcl  --  final views and extracted timing
# ============================================================================
flow_load_stage route
flow_read_constraints 1
set folder [file join $flow(build) finish]
file mkdir $folder

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
flow_write finish
write_verilog [file join $folder $flow(top).v]
write_verilog -include_pwr_gnd [file join $folder $flow(top)_pg.v]
write_sdc [file join $folder $flow(top).sdc]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
write_spef [file join $folder $flow(top).spef]
flow_report finish $flow(top)
flow_report_banks finish
flow_report_port_registers [file join $folder port_registers.rpt]
