# ============================================================================
# views.tcl  --  libraries, netlists, stages and constraints
# ============================================================================

# Liberty of every corner, LEF, and the wire values of the platform.
proc flow_read_views {} {
  define_corners {*}[dict keys $::flow(liberty)]
  dict for {corner files} $::flow(liberty) {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  foreach file $::flow(lef) {
    read_lef $file
  }
}

proc flow_read_netlist {netlist} {
  flow_read_views
  read_verilog $netlist
  link_design $::flow(top)
}

proc flow_stage_file {stage {suffix odb}} {
  return [file join $::flow(build) $stage $::flow(top).$suffix]
}

proc flow_load_stage {stage} {
  flow_read_views
  read_db [flow_stage_file $stage]
}

# The constraints of the main mode, read again whenever the clock tree
# changes, because port budgets follow the mean clock arrival.
proc flow_read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc $::flow(sdc)
  source $::flow(platform)/setRC.tcl
  foreach {layer resistance capacitance} $::flow(upper_layer_rc) {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  set_wire_rc -clock -layer $::flow(clock_wire_layer)

  # Scan enable is left free here, so that the shift paths into the scan
  # inputs get their hold repair in the same session. Sign-off holds scan
  # enable constant in each mode and never times paths from it, so neither
  # does the flow: timed, they drew thousands of hold buffers into its tree.
  unset_case_analysis [get_ports $::flow(scan_enable)]
  set_false_path -from [get_ports $::flow(scan_enable)]
  flow_hook constraints
}

# Tool-specific steps live outside the flow and are run only if present.
proc flow_hook {name} {
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name
  }
}
