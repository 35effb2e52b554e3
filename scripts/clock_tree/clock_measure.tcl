# ============================================================================
# clock_measure.tcl  --  clk register arrival and spread at SS
# ============================================================================
# The register figures take every flip-flop on clk at its clock pin, late
# rise arrival at SS with the flow's derates, as the integration notes'
# clock table does. SRAM clock pins, spare flip-flops (spare_*) and clock
# gates are reported apart and never enter them.
source [file join [file dirname [file normalize [info script]]] session.tcl]

set database $::env(MEASURE_DB)
set out_file $::env(MEASURE_OUT)

proc summary {values} {
  if {![llength $values]} {
    return [list 0 - - - -]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [format %.1f $low] [format %.1f $high] \
    [format %.1f $mean] [format %.1f [expr {$high - $low}]]]
}

proc fail {message} {
  puts "clock measure: $message"
  puts "MEASURE FAIL"
  exit 1
}

if {[catch {clock_session $database} message]} {
  fail $message
}

# ----------------------------------------------------------------------------
# Clock pins by kind
# ----------------------------------------------------------------------------
set groups [dict create register {} macro {} spare {} gate {}]
set ring 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property $pin instance]
  if {[is_sram $cell]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {"clk" ni $clocks} {
    if {"ring_clk" in $clocks} {
      incr ring
    } else {
      lappend unclocked [plain_name $pin]
    }
    continue
  }
  if {[catch {clock_arrival $pin} arrival]} {
    lappend unclocked [plain_name $pin]
    continue
  }
  if {[string match spare_* [plain_name $cell]]} {
    dict lappend groups spare $arrival
  } else {
    dict lappend groups register $arrival
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [sta::db_to_sta_pin [$inst findITerm clk]]
  if {[catch {clock_arrival $pin} arrival]} {
    lappend unclocked [plain_name $pin]
  } else {
    dict lappend groups macro $arrival
  }
}

foreach cell [get_cells -quiet * -filter "is_clock_gate == 1"] {
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
    continue
  }
  if {[catch {clock_arrival $pin} arrival]} {
    lappend unclocked [plain_name $pin]
  } else {
    dict lappend groups gate $arrival
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "clock measure: clk, func, SS, flow timer, $database"
puts [format "%-18s %7s %10s %10s %10s %10s" pins count earliest_ps latest_ps mean_ps spread_ps]
set labels {register "registers" macro "SRAM clock pins" spare "spare flip-flops" gate "clock gates"}
set figures {}
foreach {group label} $labels {
  lassign [summary [dict get $groups $group]] count low high mean spread
  puts [format "%-18s %7d %10s %10s %10s %10s" $label $count $low $high $mean $spread]
  lappend figures [format "clk_%s_count %d" $group $count]
  foreach {key value} [list earliest_ps $low latest_ps $high mean_ps $mean spread_ps $spread] {
    lappend figures [format "clk_%s_%s %s" $group $key $value]
  }
}
puts [format "%-18s %7d" "ring_clk registers" $ring]

if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins without a clk or ring_clk arrival, first [lindex $unclocked 0]"
}
if {![llength [dict get $groups register]]} {
  fail "no register on clk"
}

# The figures file is written only for a whole measure.
set handle [open $out_file w]
puts $handle [join $figures \n]
close $handle
puts "MEASURE PASS"
