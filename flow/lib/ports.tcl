# ============================================================================
# ports.tcl  --  buffers between input ports and logic
# ============================================================================

# Repair can take out a port buffer and join the port to its logic. Every
# input port but the clocks gets a buffer again in front of the loads that
# are no buffer, beside its pin.
proc flow_buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports [lmap clock [all_clocks] {
    get_full_name [get_property $clock sources]
  }]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports [$bterm getName]]] \
                   -filter "direction == input"] {
      if {![regexp {^(BUF|HB)} [get_property [get_property $pin instance] ref_name]]} {
        lappend bare $pin
      }
    }
    if {![llength $bare]} {
      continue
    }
    set box [$bterm getBBox]
    set die [$block getDieArea]
    set x [expr {min(max([$box xCenter], [$die xMin] + 2 * $dbu), [$die xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$die yMin] + 2 * $dbu), [$die yMax] - 2 * $dbu) / double($dbu)}]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $::flow(buffer_cell) \
      -load_pins $bare \
      -location [list $x $y] -buffer_name port_buffer_$name -net_name port_buffer_$name
    incr count
  }
  puts "flow: $count input ports buffered again"
  return $count
}
