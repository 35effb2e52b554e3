# ============================================================================
# session.tcl  --  finished layout opened at SS with its extraction
# ============================================================================
set script_dir [file dirname [file normalize [info script]]]
set root_dir   [file dirname [file dirname $script_dir]]
set flow_dir   [file join $root_dir flow]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}
set flow(top) vallenar_lsu
source [file join $flow_dir $flow(top) setup.tcl]

# Only the slow corner is loaded, so every arrival below is the SS one.
set flow(liberty) [dict create slow [dict get $flow(liberty) slow]]

proc clock_session {database} {
  if {![file isfile $database]} {
    error "no database $database"
  }
  flow_read_views
  read_db $database

  # The finished database holds the routes but no parasitics, which the
  # finish stage extracts in the same way after writing it.
  set here [pwd]
  cd $::root_dir
  flow_read_constraints 1
  cd $here
  extract_parasitics -for_timing -ext_model_file $::flow(platform)/rcx_patterns.rules
  if {![llength [get_clocks -quiet clk]]} {
    error "no clock clk in the constraints of $database"
  }
}

# Late rise arrival of a pin in ps, or an error where the clock does not
# reach it.
proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clk arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

# The layout tool's timer reports is_macro 0 for the SRAM (and is_memory 1),
# so an SRAM is told by its master, which is a block.
proc is_sram {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}
