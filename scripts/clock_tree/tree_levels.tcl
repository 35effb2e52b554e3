# ============================================================================
# tree_levels.tcl  --  clk tree by level at SS
# ============================================================================
# Level n holds the cells with n - 1 tree cells between them and the pin.
# Arrivals are late rise arrivals at SS with the flow's derates, slews the
# largest at the loads of a cell's output net. Single counts the tree
# buffers that drive one load.
source [file join [file dirname [file normalize [info script]]] session.tcl]

set database $::env(TREE_DB)
set out_file $::env(TREE_OUT)

if {[catch {clock_session $database} message]} {
  puts "clock tree: $message"
  puts "TREE FAIL"
  exit 1
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc wire_um {net} {
  set db_net [$::block findNet [plain_name $net]]
  if {$db_net eq "NULL" || [$db_net getWire] eq "NULL"} {
    return 0.0
  }
  return [expr {[[$db_net getWire] getLength] / $::dbu}]
}

proc load_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc stats {values} {
  if {![llength $values]} {
    return [list - - -]
  }
  return [list [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

# ----------------------------------------------------------------------------
# Walk from the pin
# ----------------------------------------------------------------------------
set register_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set register_pins [plain_name $pin] 1
}

# cells: name -> {level master kind parent fanout wire in out slew}
set cells [dict create]
set sinks {}
set others 0
set port_net [get_nets -of_objects [get_ports clk]]
set queue [list [list $port_net 0 pin]]
set pin_wire [wire_um $port_net]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level parent
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach pin $loads {
    set cell [get_property $pin instance]
    set name [plain_name $cell]
    set arrival [clock_arrival $pin]
    if {[is_sram $cell]} {
      lappend sinks [list macro $name $level $parent $arrival]
      continue
    }
    if {[dict exists $register_pins [plain_name $pin]]} {
      set kind [expr {[string match spare_* $name] ? "spare" : "register"}]
      lappend sinks [list $kind $name $level $parent $arrival]
      continue
    }
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1} {
      incr others
      continue
    }
    if {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[string match sram_clock_* $name]} {
      set kind sram
    } else {
      set kind buffer
    }
    set next [get_nets -of_objects $output]
    set next_loads [get_pins -quiet -of_objects $next -filter "direction == input"]
    dict set cells $name [list [expr {$level + 1}] [get_property $cell ref_name] $kind $parent \
      [llength $next_loads] [wire_um $next] $arrival [clock_arrival $output] [load_slew $next_loads]]
    lappend queue [list $next [expr {$level + 1}] $name]
  }
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
set report [open $out_file w]
proc emit {line} {
  puts $line
  puts $::report $line
}

set depth 0
dict for {name row} $cells {
  set depth [expr {max($depth, [lindex $row 0])}]
}
emit "clock tree: clk, func, SS, flow timer, $database"
emit [format "pin to root input: wire %.1f um, %d tree cells, %d loads that are neither tree cell nor register" \
  $pin_wire [dict size $cells] $others]
emit ""
emit [format "%-5s %5s %-36s %6s %5s %5s %-13s %9s %7s %-13s %6s %6s %-13s" \
  level cells tree_buffers single gates srams fanout wire_um slew_ps arrival_ps regs spares reg_arrival_ps]
for {set level 1} {$level <= $depth} {incr level} {
  set masters [dict create]
  set fanouts {}
  set wires {}
  set arrivals {}
  set slew 0.0
  set count 0
  set kinds [dict create buffer 0 gate 0 sram 0]
  set single 0
  dict for {name row} $cells {
    lassign $row row_level master kind parent fanout wire in arrival load_slew
    if {$row_level != $level} {
      continue
    }
    incr count
    dict incr kinds $kind
    if {$kind eq "buffer"} {
      dict incr masters [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
      if {$fanout == 1} {
        incr single
      }
    }
    lappend fanouts $fanout
    lappend wires $wire
    lappend arrivals $arrival
    set slew [expr {max($slew, $load_slew)}]
  }
  set register_arrivals {}
  set spares 0
  foreach sink $sinks {
    lassign $sink kind name sink_level parent arrival
    if {$sink_level == $level && $kind eq "register"} {
      lappend register_arrivals $arrival
    } elseif {$sink_level == $level && $kind eq "spare"} {
      incr spares
    }
  }
  set master_text [join [lmap {master number} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $number}] ", "]
  lassign [stats $fanouts] fan_low fan_mean fan_high
  lassign [stats $arrivals] arrival_low - arrival_high
  lassign [stats $register_arrivals] register_low - register_high
  emit [format "%-5d %5d %-36s %6d %5d %5d %-13s %9.1f %7.1f %-13s %6d %6d %-13s" $level $count $master_text \
    $single [dict get $kinds gate] [dict get $kinds sram] \
    "[expr {int($fan_low)}]/$fan_mean/[expr {int($fan_high)}]" [tcl::mathop::+ 0.0 {*}$wires] $slew \
    "$arrival_low-$arrival_high" [llength $register_arrivals] $spares \
    [expr {[llength $register_arrivals] ? "$register_low-$register_high" : "-"}]]
}

# ----------------------------------------------------------------------------
# Paths to the latest and earliest register
# ----------------------------------------------------------------------------
set registers [lsort -real -index 4 [lmap sink $sinks {
  expr {[lindex $sink 0] eq "register" ? $sink : [continue]}
}]]
if {![llength $registers]} {
  puts "clock tree: no register on clk"
  puts "TREE FAIL"
  exit 1
}

proc emit_path {title sink} {
  lassign $sink kind name level parent arrival
  set chain {}
  while {$parent ne "pin"} {
    set chain [linsert $chain 0 $parent]
    set parent [lindex [dict get $::cells $parent] 3]
  }
  emit ""
  emit [format "%s: %s, %.1f ps, %d tree cells" $title $name $arrival [llength $chain]]
  emit [format "  %-44s %-20s %6s %8s %8s %8s %8s %7s" cell master fanout wire_um in_ps out_ps cell_ps slew_ps]
  set previous ""
  foreach cell $chain {
    lassign [dict get $::cells $cell] row_level master kind - fanout wire in out slew
    emit [format "  %-44s %-20s %6d %8.1f %8.1f %8.1f %8.1f %7.1f" $cell $master $fanout $wire $in $out \
      [expr {$out - $in}] $slew]
  }
  set cell_total 0.0
  set wire_total 0.0
  set previous_out 0.0
  foreach cell $chain {
    lassign [dict get $::cells $cell] - - - - - - in out
    set wire_total [expr {$wire_total + $in - $previous_out}]
    set cell_total [expr {$cell_total + $out - $in}]
    set previous_out $out
  }
  set wire_total [expr {$wire_total + $arrival - $previous_out}]
  emit [format "  in cells %.1f ps, in wires %.1f ps (the pin's own arrival included)" $cell_total $wire_total]
}

emit_path "latest register" [lindex $registers end]
emit_path "earliest register" [lindex $registers 0]

# Registers by the level of the cell that clocks them
emit ""
emit [format "%-28s %8s %-17s" "registers by tree depth" count arrival_ps]
set depths [dict create]
foreach sink $registers {
  dict lappend depths [lindex $sink 2] [lindex $sink 4]
}
foreach level [lsort -integer [dict keys $depths]] {
  lassign [stats [dict get $depths $level]] low - high
  emit [format "%-28s %8d %-17s" "  behind $level cells" [llength [dict get $depths $level]] "$low-$high"]
}

# ----------------------------------------------------------------------------
# SRAM clock cells
# ----------------------------------------------------------------------------
emit ""
emit [format "%-26s %-30s %5s %-10s %6s %-10s %8s %8s %9s" \
  macro fed_from level tap delays buffer tap_um feeder_um clk_pin_ps]
set macro_arrivals {}
foreach sink [lsort -index 1 $sinks] {
  lassign $sink kind name level parent arrival
  if {$kind ne "macro"} {
    continue
  }
  lappend macro_arrivals $arrival
  set buffer ""
  set tap ""
  set delays 0
  set tap_wire 0.0
  set cell $parent
  while {$cell ne "pin" && [lindex [dict get $cells $cell] 2] eq "sram"} {
    set master [regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $cells $cell] 1] {}]
    if {[string match sram_clock_buffer_* $cell]} {
      set buffer $master
    } elseif {[string match sram_clock_tap_* $cell]} {
      set tap $master
      set tap_wire [lindex [dict get $cells $cell] 5]
    } else {
      incr delays
    }
    set cell [lindex [dict get $cells $cell] 3]
  }
  set stub [expr {$cell eq "pin" ? $pin_wire : [lindex [dict get $cells $cell] 5]}]
  set feeder_level [expr {$cell eq "pin" ? 0 : [lindex [dict get $cells $cell] 0]}]
  emit [format "%-26s %-30s %5d %-10s %6d %-10s %8.1f %8.1f %9.1f" $name $cell $feeder_level $tap \
    $delays $buffer $tap_wire $stub $arrival]
}
lassign [stats $macro_arrivals] low mean high
emit "SRAM clock pins: [llength $macro_arrivals], arrival $low to $high ps, mean $mean ps"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Registers behind each gate, counted through its own buffers
set behind [dict create]
set gated_arrivals {}
set free_arrivals {}
foreach sink $registers {
  set cell [lindex $sink 3]
  set gate ""
  while {$cell ne "pin"} {
    if {[lindex [dict get $cells $cell] 2] eq "gate"} {
      set gate $cell
      break
    }
    set cell [lindex [dict get $cells $cell] 3]
  }
  if {$gate ne ""} {
    dict incr behind $gate
    lappend gated_arrivals [lindex $sink 4]
  } else {
    lappend free_arrivals [lindex $sink 4]
  }
}
emit ""
emit [format "%-7s %6s %-26s %-17s %-17s %-17s %-17s" "gates at" count masters fanout registers_behind clk_pin_ps gclk_ps]
set gate_levels [dict create]
dict for {name row} $cells {
  if {[lindex $row 2] eq "gate"} {
    dict lappend gate_levels [lindex $row 0] $name
  }
}
set gated 0
foreach level [lsort -integer [dict keys $gate_levels]] {
  set masters [dict create]
  set fanouts {}
  set counts {}
  set ins {}
  set outs {}
  foreach name [dict get $gate_levels $level] {
    lassign [dict get $cells $name] - master - - fanout - in out
    dict incr masters [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
    lappend fanouts $fanout
    set count [expr {[dict exists $behind $name] ? [dict get $behind $name] : 0}]
    lappend counts $count
    incr gated $count
    lappend ins $in
    lappend outs $out
  }
  set master_text [join [lmap {master number} [lsort -stride 2 -index 0 $masters] {format "%s %d" $master $number}] ", "]
  lassign [stats $fanouts] f_low f_mean f_high
  lassign [stats $counts] c_low c_mean c_high
  lassign [stats $ins] i_low - i_high
  lassign [stats $outs] o_low - o_high
  emit [format "level %-2d %5d %-26s %-17s %-17s %-17s %-17s" $level [llength [dict get $gate_levels $level]] \
    $master_text "[expr {int($f_low)}]/$f_mean/[expr {int($f_high)}]" \
    "[expr {int($c_low)}]/$c_mean/[expr {int($c_high)}]" "$i_low-$i_high" "$o_low-$o_high"]
}
emit "registers behind a clock gate: $gated of [llength $registers]"
foreach {label values} [list "behind a gate" $gated_arrivals "on the free tree" $free_arrivals] {
  lassign [stats $values] low mean high
  emit [format "registers %-16s %6d, arrival %s to %s ps, mean %s ps" $label [llength $values] $low $high $mean]
}

# ----------------------------------------------------------------------------
# Nets over the tree's slew aim
# ----------------------------------------------------------------------------
set over {}
dict for {name row} $cells {
  if {[lindex $row 8] > $flow(clock_max_slew)} {
    lappend over [list $name {*}$row]
  }
}
emit ""
emit [format "tree nets over the %.0f ps slew aim: %d, the worst ten" $flow(clock_max_slew) [llength $over]]
emit [format "  %-44s %5s %-20s %6s %8s %7s" driver level master fanout wire_um slew_ps]
foreach entry [lrange [lsort -real -decreasing -index 9 $over] 0 9] {
  lassign $entry name level master kind parent fanout wire in arrival slew
  emit [format "  %-44s %5d %-20s %6d %8.1f %7.1f" $name $level $master $fanout $wire $slew]
}

# ----------------------------------------------------------------------------
# Cell and wire totals by kind
# ----------------------------------------------------------------------------
emit ""
set totals [dict create]
dict for {name row} $cells {
  lassign $row - master kind - - wire
  dict incr totals "$kind cells"
  dict set totals "$kind wire" [expr {([dict exists $totals "$kind wire"] ? [dict get $totals "$kind wire"] : 0.0) + $wire}]
}
foreach kind {buffer gate sram} {
  if {[dict exists $totals "$kind cells"]} {
    emit [format "%-8s cells %5d, output wire %9.1f um" $kind [dict get $totals "$kind cells"] \
      [dict get $totals "$kind wire"]]
  }
}
close $report
puts "TREE PASS"
