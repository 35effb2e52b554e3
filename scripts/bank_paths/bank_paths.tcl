# ============================================================================
# bank_paths.tcl  --  bank request and return stages at SS
# ============================================================================
source [file join [file dirname [info script]] .. timing session.tcl]

set latency_bound 7
set macro_clock_pin clk
set gate_enable_pin ENA
set request_ports {^(lp[0-9]+|sp)_req_}
set return_ports  {^lp[0-9]+_resp_}
set load_ports    {^lp[0-9]+_}

suppress_message STA 1010
if {![info exists ::bank_paths_loaded]} {
  timing_load
  set ::bank_paths_loaded 1
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# A node is a register, a macro or a port, kept by its full name. A path
# stage runs from the launch of one node to the capture at the next, and
# scan inputs, scan enables and clock gates carry no data, so they are not
# followed.
array unset node
array unset gate

proc node_of {pin} {
  if {[$pin is_top_level_port]} {
    set object $pin
  } else {
    set object [$pin instance]
  }
  set name [get_full_name $object]
  set ::node($name) $object
  return $name
}

proc is_port {name} {
  expr {[string match *_p_Pin $::node($name)]}
}

proc is_clock_gate {instance} {
  set name [get_full_name $instance]
  if {![info exists ::gate($name)]} {
    set ::gate($name) 0
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        set ::gate($name) 1
      }
    }
  }
  return $::gate($name)
}

proc carries_data {pin} {
  if {[$pin is_top_level_port]} {
    return 1
  }
  expr {[$pin port_name] ni {SI SE} && ![sta::is_clock $pin] && ![is_clock_gate [$pin instance]]}
}

proc launch_pins {name} {
  if {[is_port $name]} {
    return [list $::node($name)]
  }
  get_pins -of_objects $::node($name) -filter "direction == output"
}

proc capture_pins {name} {
  if {[is_port $name]} {
    return [list $::node($name)]
  }
  lmap pin [get_pins -of_objects $::node($name) -filter "direction == input"] {
    if {![carries_data $pin]} continue
    set pin
  }
}

# Data pins captured one edge after the launch pins
proc step_forward {pins} {
  if {![llength $pins]} {
    return {}
  }
  lmap pin [get_fanout -from $pins -endpoints_only -flat] {
    if {![carries_data $pin]} continue
    set pin
  }
}

# Nodes that launch into the capture pins
proc step_back {pins} {
  if {![llength $pins]} {
    return {}
  }
  lsort -unique [lmap pin [get_fanin -to $pins -startpoints_only -flat] { node_of $pin }]
}

# Edges from the launch of the start nodes to the capture at every node
# reached, up to the latency bound
proc edges_forward {starts} {
  set edges {}
  set frontier [concat {*}[lmap name $starts { launch_pins $name }]]
  for {set edge 1} {$edge <= $::latency_bound && [llength $frontier]} {incr edge} {
    set next {}
    foreach pin [step_forward $frontier] {
      set name [node_of $pin]
      if {[dict exists $edges $name]} {
        continue
      }
      dict set edges $name $edge
      if {![is_port $name]} {
        lappend next {*}[launch_pins $name]
      }
    }
    set frontier $next
  }
  return $edges
}

# Edges from the launch at every node to the capture at the end nodes
proc edges_back {ends} {
  set edges {}
  set frontier [concat {*}[lmap name $ends { capture_pins $name }]]
  for {set edge 1} {$edge <= $::latency_bound && [llength $frontier]} {incr edge} {
    set next {}
    foreach name [step_back $frontier] {
      if {[dict exists $edges $name]} {
        continue
      }
      dict set edges $name $edge
      if {![is_port $name]} {
        lappend next {*}[capture_pins $name]
      }
    }
    set frontier $next
  }
  return $edges
}

# Worst setup slack in ps of the paths from the launch nodes to the capture
# pins, or an empty string where no path is timed
proc stage_slack {launch pins} {
  set from [lmap name $launch { set ::node($name) }]
  set ends [find_timing_paths -from $from -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Clock gate of a macro: the first cell with more than one input on the
# way back from the macro's clock pin, past the tree's buffers and
# inverters. A clock pin reached from a port has no gate.
proc macro_gate {macro} {
  set iterm [[$::block findInst $macro] findITerm $::macro_clock_pin]
  while {$iterm ne "" && $iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "" || $net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs [lmap term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }]
    if {[llength $inputs] > 1} {
      return [$inst getName]
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# Worst setup slack in ps at the gate's enable, or an empty string where no
# path is timed there
proc gate_slack {gate} {
  set pins [lmap pin [get_pins -of_objects [sta::find_instance $gate]] {
    if {[$pin port_name] ne $::gate_enable_pin} continue
    set pin
  }]
  if {![llength $pins]} {
    return ""
  }
  set ends [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]
}

# ----------------------------------------------------------------------------
# Pins and macros
# ----------------------------------------------------------------------------
set requests {}
set returns {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[regexp $request_ports $name] && [sta::pin_direction $pin] eq "input"} {
    lappend requests [node_of $pin]
  } elseif {[regexp $return_ports $name] && [sta::pin_direction $pin] eq "output"} {
    lappend returns [node_of $pin]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]

# Middle of the load pipes' pins, from which distance is measured
set pipe_x 0.0
set pipe_y 0.0
set pipe_pins 0
foreach bterm [$block getBTerms] {
  if {[regexp $load_ports [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    set pipe_x [expr {$pipe_x + $x / $dbu}]
    set pipe_y [expr {$pipe_y + $y / $dbu}]
    incr pipe_pins
  }
}
set pipe_x [expr {$pipe_x / $pipe_pins}]
set pipe_y [expr {$pipe_y / $pipe_pins}]

set from_pins [edges_forward $requests]
set to_pins   [edges_back $returns]

# ----------------------------------------------------------------------------
# Stages of each macro
# ----------------------------------------------------------------------------
# A macro's request stages follow the fewest edges from a pipe input pin to
# its capture, and its return stages the fewest from its launch to a load
# response pin. Each stage is timed only between the nodes on such a chain.
# The setup at the enable of the macro's clock gate is given beside them.
set table [open $::env(BANK_PATHS_TABLE) w]
puts $table [join {macro distance_um request_ps return_ps gate gate_enable_ps} \t]

foreach macro $macros {
  set instance [sta::find_instance $macro]
  set ::node($macro) $instance
  set box [[$block findInst $macro] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distance [format %.0f [expr {abs($x - $pipe_x) + abs($y - $pipe_y)}]]

  # request, from the capture at the macro back to the pins
  set request {}
  if {[dict exists $from_pins $macro]} {
    set edges [dict get $from_pins $macro]
    set capture [list $macro]
    for {set edge $edges} {$edge >= 1} {incr edge -1} {
      set pins [concat {*}[lmap name $capture { capture_pins $name }]]
      set launch [lmap name [step_back $pins] {
        if {$edge == 1 ? $name ni $requests : ![dict exists $from_pins $name] || [dict get $from_pins $name] != $edge - 1} continue
        set name
      }]
      set request [linsert $request 0 [stage_slack $launch $pins]]
      set capture $launch
    }
  }

  # return, from the launch at the macro forward to the pins
  set return {}
  set first {}
  foreach pin [step_forward [launch_pins $macro]] {
    set name [node_of $pin]
    if {$name in $returns} {
      set edges 1
    } elseif {[dict exists $to_pins $name] && ![is_port $name]} {
      set edges [expr {[dict get $to_pins $name] + 1}]
    } else {
      continue
    }
    dict lappend first $edges $name
  }
  if {[dict size $first]} {
    set edges [tcl::mathfunc::min {*}[dict keys $first]]
    set launch [list $macro]
    for {set edge 1} {$edge <= $edges} {incr edge} {
      set pins {}
      set reached {}
      foreach pin [step_forward [concat {*}[lmap name $launch { launch_pins $name }]]] {
        set name [node_of $pin]
        set left [expr {$edges - $edge}]
        if {$left == 0 ? $name in $returns : [dict exists $to_pins $name] && [dict get $to_pins $name] == $left && ![is_port $name]} {
          lappend pins $pin
          lappend reached $name
        }
      }
      lappend return [stage_slack $launch $pins]
      set launch [lsort -unique $reached]
    }
  }
  # clock gate enable
  set clock_gate [macro_gate $macro]
  set gate_enable ""
  if {$clock_gate ne ""} {
    set gate_enable [gate_slack $clock_gate]
  }

  puts $table [join [list $macro $distance [join $request ,] [join $return ,] $clock_gate $gate_enable] \t]
  flush $table
  puts "$macro $distance request $request return $return gate [expr {$clock_gate eq "" ? "none" : "$clock_gate $gate_enable"}]"
}
close $table
