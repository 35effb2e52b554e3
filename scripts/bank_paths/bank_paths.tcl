# ============================================================================
# bank_paths.tcl  --  bank request and return slack at SS
# ============================================================================
set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source [file join $flow_dir vallenar_lsu setup.tcl]

set latency_bound 7

# Report lines go to stdout and to BANK_PATHS_REPORT.
set report [open $::env(BANK_PATHS_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# ----------------------------------------------------------------------------
# Layout and timing at SS
# ----------------------------------------------------------------------------
define_corners slow
foreach file [dict get $flow(liberty) slow] {
  read_liberty -corner slow $file
}
foreach file $flow(lef) {
  read_lef $file
}
read_db $::env(BANK_PATHS_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set ::clock_tree_built 1
read_sdc [file join [file dirname $flow_dir] constraints vallenar_lsu_func.sdc]
source $flow(platform)/setRC.tcl
foreach {layer resistance capacitance} $flow(upper_layer_rc) {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $flow(platform)/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics estimated
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_([dm]bank[0-7])\.} [$inst getName] -> bank]} {
    dict lappend banks $bank $inst
  }
}
if {[dict size $banks] != 16} {
  say "[dict size $banks] banks found, 16 expected"
  say "BANK PATHS FAIL"
  exit 1
}

# Distance from the middle of the load pipes' pins to a bank's macros
set pipe_x 0.0
set pipe_y 0.0
set pipe_pins 0
foreach bterm [$block getBTerms] {
  if {[regexp {^lp[01]_} [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    set pipe_x [expr {$pipe_x + $x / $dbu}]
    set pipe_y [expr {$pipe_y + $y / $dbu}]
    incr pipe_pins
  }
}
set pipe_x [expr {$pipe_x / $pipe_pins}]
set pipe_y [expr {$pipe_y / $pipe_pins}]

# ----------------------------------------------------------------------------
# Register stages
# ----------------------------------------------------------------------------
# Stages are counted structurally on the netlist: each flip-flop or macro
# crossed adds one clock edge. Scan inputs and clock gates are not followed,
# since neither carries functional data.
proc crosses {inst pin} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || $pin in {CLK clk SI SE}} {
    return -1
  }
  return [expr {[[$inst getMaster] isBlock] || [string match DFF* $master] || [string match SDF* $master]}]
}

# Fewest clock edges from the nets in start to each net, forward or back,
# up to the latency bound.
proc stages {start direction} {
  set depth {}
  set level 0
  set frontier $start
  while {[llength $frontier] && $level <= $::latency_bound} {
    set next {}
    for {set index 0} {$index < [llength $frontier]} {incr index} {
      set net [lindex $frontier $index]
      if {[dict exists $depth $net]} {
        continue
      }
      dict set depth $net $level
      set steps {}
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          set cross [crosses [$iterm getInst] [[$iterm getMTerm] getName]]
          if {$cross < 0} {
            continue
          }
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend steps $cross [$out getNet]
            }
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          foreach in [[$iterm getInst] getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              set cross [crosses [$in getInst] [[$in getMTerm] getName]]
              if {$cross >= 0} {
                lappend steps $cross [$in getNet]
              }
            }
          }
        }
      }
      foreach {cross step} $steps {
        if {![dict exists $depth $step]} {
          if {$cross} {
            lappend next $step
          } else {
            lappend frontier $step
          }
        }
      }
    }
    set frontier $next
    incr level
  }
  return $depth
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} {
    continue
  }
  if {[regexp {^lp[01]_req_} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend inputs [$bterm getNet]
  } elseif {[regexp {^lp[01]_resp_} [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  }
}
set from_pins [stages $inputs forward]
set to_pins   [stages $outputs backward]

# ----------------------------------------------------------------------------
# Slack and latency by bank
# ----------------------------------------------------------------------------
proc worst {values} {
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
}

say [format "%-8s %6s %10s %10s %8s" bank "um" "request" "return" "cycles"]
set farthest ""
set farthest_distance -1.0
set failures 0
dict for {bank insts} $banks {
  set request_slack {}
  set return_slack {}
  set before {}
  set after {}
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $insts]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $insts]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || $name eq "clk"} {
        continue
      }
      set pin [get_pins "[$inst getName]/$name"]
      if {[$iterm isInputSignal]} {
        lappend request_slack [get_property $pin slack_max]
        if {[dict exists $from_pins $net]} {
          lappend before [dict get $from_pins $net]
        }
      } elseif {[string match rd_out* $name]} {
        lappend return_slack [get_property $pin slack_max]
        if {[dict exists $to_pins $net]} {
          lappend after [dict get $to_pins $net]
        }
      }
    }
  }

  # The macro's own input edge is the one clock edge between the two sides.
  set cycles "none"
  if {[llength $before] && [llength $after]} {
    set cycles [expr {[worst $before] + 1 + [worst $after]}]
  }
  set distance [expr {abs($x - $pipe_x) + abs($y - $pipe_y)}]
  set request [worst $request_slack]
  set return  [worst $return_slack]
  set ok [expr {$cycles ne "none" && $cycles <= $latency_bound && $request ne "none" && $return ne "none"
                && $request >= 0 && $return >= 0}]
  if {!$ok} {
    incr failures
  }
  say [format "%-8s %6.0f %10s %10s %8s" $bank $distance \
    [expr {$request eq "none" ? $request : [format "%.1f" $request]}] \
    [expr {$return eq "none" ? $return : [format "%.1f" $return]}] $cycles]
  if {$distance > $farthest_distance} {
    set farthest_distance $distance
    set farthest [list $bank $cycles $ok]
  }
}

lassign $farthest bank cycles ok
say [format "Farthest bank %s, %.0f um from the load pipe pins: %s cycles pin to pin, bound %d, %s." \
  $bank $farthest_distance $cycles $latency_bound \
  [expr {$ok ? "meets the bound with positive setup slack" : "does not meet the bound"}]]
say "Setup slack in ps at SS with $parasitics parasitics, distance in um."
if {$failures} {
  say "BANK PATHS FAIL: $failures banks miss the bound or setup"
  exit 1
}
say "BANK PATHS PASS"
close $report
