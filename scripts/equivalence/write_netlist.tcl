# ============================================================================
# write_netlist.tcl  --  logical netlist of a layout database
# ============================================================================
# Taps, fill and decaps have no function and no timing view, so they are
# left out of the netlist. Spare cells stay in and are proved with the rest.
source [file join [file dirname [info script]] .. .. flow vallenar_lsu setup.tcl]

read_db $::env(EQUIVALENCE_DB)
write_verilog -remove_cells [list $flow(tap_cell) {*}$flow(fill_cells)] $::env(EQUIVALENCE_NETLIST)
