# ============================================================================
# vallenar_lsu_shift.sdc  --  scan shift mode constraints
# ============================================================================
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000.0 [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

set scan_input_delay  4000.0
set scan_output_delay 4000.0

source [file join [file dirname [info script]] vallenar_lsu_common.sdc]
