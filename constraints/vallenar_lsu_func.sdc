# ============================================================================
# vallenar_lsu_func.sdc  --  functional mode constraints
# ============================================================================
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 833.3   [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan enable is held low in functional operation, which also opens the test
# enable of every clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en]

# Scan ports stay timed in this mode at the pipes' budgets, since the chains
# end on ordinary flip-flops whose outputs reach these pins.
set scan_input_delay  330.0
set scan_output_delay 300.0

source [file join [file dirname [info script]] vallenar_lsu_common.sdc]
