# ============================================================================
# targets.tcl  --  layout targets that sign-off does not measure
# ============================================================================
# A session measures one part (floorplan, func or shift), since the timer
# holds one mode at a time. It appends its rows to TARGETS_ROWS and exits 1
# on a miss.
set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file join [file dirname [file dirname $script_dir]] flow]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}
source [file join $flow_dir vallenar_lsu setup.tcl]

set part      $::env(TARGETS_PART)
set rows_file $::env(TARGETS_ROWS)
set sdc_dir   [file join [file dirname $flow_dir] constraints]
if {[info exists ::env(TARGETS_SDC_DIR)]} {
  set sdc_dir $::env(TARGETS_SDC_DIR)
}
set sdc_file  [file join $sdc_dir vallenar_lsu_$part.sdc]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target(start_utilization) 0.62
set target(util_tolerance)    0.01
set target(slvt_share)        0.28
set target(clock_flavour)     SL
set target(clock_delay_cell)  BUFx2_ASAP7_75t_L

set misses 0
set rows [open $rows_file a]
proc row {key item where value limit status} {
  set line [format "%-26s %-34s %-11s %16s %9s  %s" $key $item $where $value $limit $status]
  puts $line
  puts $::rows $line
  if {$status eq "MISS"} {
    incr ::misses
  }
}

# The last line of a part tells the caller that the session ran to its end.
proc finish {} {
  puts $::rows "end of part $::part, $::misses misses"
  close $::rows
  exit [expr {$::misses ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
flow_read_views
read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Fill and decaps only take up space that is left, so they count for neither
# the utilization nor the cell shares.
proc is_fill {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}
proc is_physical {master} {
  return [expr {[is_fill $master] || [$master getType] eq "CORE_WELLTAP" || [$master getName] eq $::flow(tap_cell)}]
}

proc utilization {} {
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![is_fill $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
  }
  return [expr {$area / $::core_area}]
}

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
if {$part eq "floorplan"} {
  set value [utilization]
  row targets_start_utilization "utilization at the floorplan" "-" \
    [format "%.1f%%" [expr {100 * $value}]] \
    [format "%.0f%% +-%.0f" [expr {100 * $target(start_utilization)}] [expr {100 * $target(util_tolerance)}]] \
    [expr {abs($value - $target(start_utilization)) <= $target(util_tolerance) ? "ok" : "MISS"}]
  finish
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
if {$part eq "func"} {
  row - "utilization of the layout" "-" [format "%.1f%%" [expr {100 * [utilization]}]] "-" info

  set cells 0
  set slvt 0
  set hold_cells 0
  set hold_area 0.0
  set flop_flavours [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    incr cells
    set name [$master getName]
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour
    if {$flavour eq "SL"} {
      incr slvt
    }

    # repair_timing names the buffers that it inserts for hold holdNNN.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }

    # Flip-flops take the flavour that repair gives them; the clock tree
    # cells below are held to SLVT.
    if {[string match DFF* $name] || [string match SDF* $name]} {
      dict incr flop_flavours $flavour
    }
  }
  set share [expr {$cells ? double($slvt) / $cells : 1.0}]
  row targets_slvt_share "SLVT cells of $cells" "-" [format "%.1f%%" [expr {100 * $share}]] \
    [format "<= %.0f%%" [expr {100 * $target(slvt_share)}]] [expr {$share <= $target(slvt_share) ? "ok" : "MISS"}]
  set mix {}
  foreach flavour {L R SL} {
    lappend mix "$flavour [expr {[dict exists $flop_flavours $flavour] ? [dict get $flop_flavours $flavour] : 0}]"
  }
  row - "flip-flops by flavour" "-" [join $mix ", "] "-" info
  row - "hold cells inserted" "-" $hold_cells "-" info
  row - "hold cell area um2" "-" [format "%.1f" $hold_area] "-" info
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The mode's own constraints are read as sign-off reads them, with the tree
# built and scan enable held by case analysis.
set ::clock_tree_built 1
read_sdc $sdc_file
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
row - "parasitics ($part)" "-" $parasitics "-" info

# Clock-path slew limits, as the timer holds them after reading the SDC
set limits {}
set written [file join [file dirname $rows_file] $part.sdc]
write_sdc $written
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {[string match "set_max_transition*-clock_path*" $line]} {
    if {![regexp {set_max_transition.*-clock_path\s+([0-9.]+)\s+\[get_clocks \{?([^\]\}]*)\}?\]} $line -> value clocks]} {
      row targets_clock_slew "unread limit: $line" $part "-" "-" MISS
      continue
    }
    foreach clock $clocks {
      dict set limits $clock $value
    }
  }
}
close $handle

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# A pin behind a clock gate whose enable is constant 0 gets no arrival at
# all, and then the empty string is returned.
proc arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {[string trim $text] eq ""} {
    return ""
  }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk arrival at [get_full_name $pin] in scene $scene"
  }
  return $late
}

proc slew {pin scene} {
  sta::redirect_string_begin
  report_slews -scenes $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin] in scene $scene"
  }
  return [expr {max($rise, $fall)}]
}

# Every pin from a clock's port down to the clock pins of registers and
# macros: buffers, inverters, gates and muxes, inputs and outputs.
proc tree_pins {port} {
  set pins {}
  set seen {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lappend pins $pin
      if {[get_property $pin is_register_clock] && ![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      dict set ::tree_cells [$inst getName] [[$inst getMaster] getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins [get_pins "[$inst getName]/[[$out getMTerm] getName]"]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $pins
}

# Insertion delay and skew of clk, registers and macros apart
if {$part eq "func"} {
  set sinks(registers) {}
  set sinks(macros) {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lappend sinks([expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]) $pin
  }
  foreach corner {slow fast} {
    foreach kind {registers macros} {
      if {![llength $sinks($kind)]} {
        row targets_clock_sinks "clk $kind" $corner 0 "> 0" MISS
        continue
      }
      set values {}
      set unclocked 0
      foreach pin $sinks($kind) {
        set value [arrival $pin $corner]
        if {$value eq ""} {
          incr unclocked
        } else {
          lappend values $value
        }
      }
      if {$unclocked} {
        row targets_clock_sinks "clk $kind never clocked" $corner $unclocked 0 MISS
      }
      if {![llength $values]} {
        continue
      }
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean($kind) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      row - "clk $kind, [llength $values] pins" $corner [format "%.1f-%.1f ps" $low $high] "-" info
      row - "clk $kind skew" $corner [format "%.1f ps" [expr {$high - $low}]] "-" info
    }
    if {[info exists mean(registers)] && [info exists mean(macros)]} {
      row - "clk macro lead on registers" $corner [format "%.1f ps" [expr {$mean(registers) - $mean(macros)}]] "-" info
    }
    array unset mean
  }
}

# Slew at every clock tree pin, in both corners of this mode
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $clock] [get_full_name $source]
  }
}
set tree_cells {}
foreach {clock port} $clock_ports {
  set pins [tree_pins $port]
  foreach corner {slow fast} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : ""}]
    foreach pin $pins {
      set value [slew $pin $corner]
      if {$value > $worst} {
        set worst $value
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $value > $limit} {
        incr over
      }
    }
    set item "$clock slew, [llength $pins] tree pins"
    set where "$part $corner"
    puts "targets: worst $clock slew in $where at $worst_pin"
    if {$limit eq ""} {
      row - $item $where [format "%.1f ps" $worst] "none" info
    } else {
      row targets_clock_slew $item $where [format "%.1f ps" $worst] "$limit ps" \
        [expr {$over == 0 ? "ok" : "MISS"}]
      if {$over} {
        row targets_clock_slew "$over pins over the limit" $where "-" "-" MISS
      }
    }
  }
}

# Tree buffers, clock gates and the SRAM clock buffers are SLVT. The delay
# buffers that take up what remains of an SRAM's lead (sram_clock_delay_*)
# are one LVT cell, kept for its delay.
if {$part eq "func"} {
  set wrong_cells {}
  set delay_cells 0
  set masters [dict create]
  dict for {name master} $tree_cells {
    dict incr masters $master
    if {[string match sram_clock_delay_* $name]} {
      incr delay_cells
      set ok [expr {$master eq $target(clock_delay_cell)}]
    } else {
      set ok [string match *_ASAP7_75t_$target(clock_flavour) $master]
    }
    if {!$ok} {
      lappend wrong_cells "$name $master"
    }
  }
  puts "targets: clock tree cells by master: [lsort -stride 2 $masters]"
  puts "targets: clock tree cells off their flavour: [lrange $wrong_cells 0 9]"
  row - "SRAM clock delay cells" "-" $delay_cells "-" info
  row targets_clock_flavour "clock tree cells off SLVT" "-" [llength $wrong_cells] 0 \
    [expr {[llength $wrong_cells] == 0 ? "ok" : "MISS"}]
}

finish
