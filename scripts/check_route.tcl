# ============================================================================
# check_route.tcl  --  routed database against the route targets
# ============================================================================
# Misses of the router's DRC count and of the setup and hold slack may stand
# in the pending list under the keys route_drc, route_setup_slack and
# route_hold_slack, with their figure. Such a miss passes as open while it is
# no worse than that figure. Every other miss fails, and so does a report
# that is missing or holds a line that is not understood.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}
set flow(top)   vallenar_lsu
set flow(build) $::env(CHECK_BUILD)
source [file join $flow_dir $flow(top) setup.tcl]

set pending_file $::env(CHECK_PENDING)
set route_dir    [file join $flow(build) route]
set out_dir      $::env(CHECK_OUT)
file mkdir $out_dir
set log_stages   {floorplan pdn place cts route}
set macro_orients {R0 MY}
set m4_pitch     0.048
set listable     {route_drc route_setup_slack route_hold_slack}

# Timer warnings of a constraint that names no object. CHECK_SDC_WARNINGS
# adds the layout tool's own wording of them.
set unmatched_words {not found\.$}
if {[info exists ::env(CHECK_SDC_WARNINGS)] && $::env(CHECK_SDC_WARNINGS) ne ""} {
  append unmatched_words "|$::env(CHECK_SDC_WARNINGS)"
}
set unmatched_pattern "^\\\[WARNING STA-\[0-9\]+\\\] .*($unmatched_words)"

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
set failures 0
set listed   0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

# A pending row is the key, then its reason with the figure.
set pending [dict create]
if {[catch {open $pending_file} handle]} {
  fail "pending list $pending_file cannot be read"
} else {
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(.*\S)} $line -> key reason]} {
      fail "pending row not understood: $line"
      continue
    }
    dict set pending $key $reason
  }
  close $handle
}

# The reason of a listed row opens with its figure. For route_drc it is the
# violation count (33 router violations ...). For route_setup_slack and
# route_hold_slack it is the worst slack in ps, negative for a miss and
# followed by its unit (-12.5 ps ...). Returns the empty string when the row
# does not open so.
proc listed_figure {key row} {
  if {$key eq "route_drc"} {
    if {[regexp {^([0-9]{1,3}(?:,[0-9]{3})+|[0-9]+)\s} $row -> count]} {
      return [string map {, ""} $count]
    }
  } elseif {[regexp {^([-+]?[0-9]+(?:\.[0-9]+)?) ps\M} $row -> slack]} {
    return $slack
  }
  return ""
}

# One item: a pass, a miss that the pending list holds at a figure no
# better than the measured one, or a failure. A count is worse when it is
# higher, a slack when it is lower. A row for an item that passes must go,
# so it fails too.
proc judge {key ok text {measured ""}} {
  set row [expr {[dict exists $::pending $key] ? [dict get $::pending $key] : ""}]
  if {$ok} {
    puts "pass  $text"
    if {$row ne ""} {
      fail "pending row $key is left over: $row"
    }
  } elseif {$row ne "" && $key in $::listable} {
    set listed [listed_figure $key $row]
    if {$listed eq ""} {
      fail "$text; pending row $key opens with no figure: $row"
    } elseif {![string is double -strict $measured]} {
      fail "$text; no measured figure to hold against pending row $key"
    } elseif {$key eq "route_drc" ? $measured > $listed : $measured < $listed} {
      fail "$text; worse than the $listed of pending row $key"
    } else {
      puts "open  $text; pending: $row"
      incr ::listed
    }
  } else {
    fail $text
  }
}

proc read_lines {file} {
  if {[catch {open $file} handle]} {
    fail "report $file is missing"
    return ""
  }
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
set unmatched {}
foreach stage $log_stages {
  set log [file join $flow(build) $stage $stage.log]
  if {![file exists $log]} {
    fail "stage log $log is missing"
    continue
  }
  foreach line [read_lines $log] {
    if {[regexp $unmatched_pattern $line]} {
      lappend unmatched "$stage: $line"
    }
  }
}
judge route_unmatched_sdc [expr {[llength $unmatched] == 0}] \
  "[llength $unmatched] constraint warnings of objects not found in the stage logs [lrange $unmatched 0 4]"

# ----------------------------------------------------------------------------
# Slack at the route stage
# ----------------------------------------------------------------------------
set summary [dict create]
foreach line [read_lines [file join $route_dir $flow(top).rpt]] {
  if {[regexp {^(\S+)\s+(\S+)$} $line -> key value]} {
    dict set summary $key $value
  } elseif {[string trim $line] ne ""} {
    fail "route report line not understood: $line"
  }
}
foreach {key item} {setup_wns_ps route_setup_slack hold_wns_ps route_hold_slack} {
  if {![dict exists $summary $key] || ![string is double -strict [dict get $summary $key]]} {
    fail "route report has no figure $key"
    continue
  }
  set slack [dict get $summary $key]
  judge $item [expr {$slack >= 0.0}] "$key $slack ps after detailed routing" $slack
}

# ----------------------------------------------------------------------------
# Router DRC
# ----------------------------------------------------------------------------
# The antenna pass routes again and writes its own report, which then holds
# the final count.
set drc_reports {}
foreach name {drc.rpt drc_antenna.rpt} {
  set file [file join $route_dir $name]
  if {[file exists $file]} {
    lappend drc_reports [list [file mtime $file] $file]
  }
}
if {![llength $drc_reports]} {
  fail "no router DRC report in $route_dir"
} else {
  set drc_report [lindex [lsort -integer -index 0 $drc_reports] end 1]
  set violations 0
  set kinds [dict create]
  foreach line [read_lines $drc_report] {
    if {[regexp {^violation type:\s*(.*\S)} $line -> kind]} {
      incr violations
      dict incr kinds $kind
    } elseif {![regexp {^\s*(srcs:.*|bbox = .*|)$} $line]} {
      fail "router DRC report line not understood: $line"
    }
  }
  judge route_drc [expr {$violations == 0}] \
    "$violations router DRC violations in [file tail $drc_report] $kinds" $violations
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
flow_load_stage route
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unclocked registers and unconstrained endpoints
# ----------------------------------------------------------------------------
# The functional mode is read as sign-off reads it, with the built tree and
# scan enable held low. Every register clock pin must be reached by a
# clock. The timer also lists inputs that drive nothing and pins whose hold
# check an exception cuts (the reset synchronizers' first stages) as
# unconstrained. These are set aside when a setup path to the pin is timed.
# The spare cells (spare_*) need no exception here. A spare flip-flop on a
# leaf of the clk tree is clocked, and its tied inputs are not listed, while
# one left off the tree fails here as it fails at sign-off.
set ::clock_tree_built 1
read_sdc $flow(sdc)
set setup_report [file join $out_dir unconstrained.rpt]
check_setup -verbose -no_clock -unconstrained_endpoints > $setup_report
set section ""
set setup_counts [dict create unclocked 0 unconstrained 0]
set setup_pins [dict create unclocked {} unconstrained {}]
foreach line [read_lines $setup_report] {
  if {[regexp {^Warning: There (?:is|are) ([0-9]+) unclocked register/latch pins?\.$} $line -> count]} {
    set section unclocked
    dict set setup_counts $section $count
  } elseif {[regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
    set section unconstrained
    dict set setup_counts $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict lappend setup_pins $section $pin
  } elseif {[string trim $line] ne ""} {
    fail "constraint check line not understood: $line"
  }
}
foreach {section words} {unclocked "unclocked register pins" unconstrained "unconstrained endpoints"} {
  if {[llength [dict get $setup_pins $section]] != [dict get $setup_counts $section]} {
    fail "constraint check names [llength [dict get $setup_pins $section]] of [dict get $setup_counts $section] $words"
  }
}
set unclocked [dict get $setup_pins unclocked]
judge route_unclocked [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] register clock pins without a clock [lrange $unclocked 0 4]"
set listed_pins [dict get $setup_pins unconstrained]

set unread 0
set setup_only 0
set unconstrained {}
foreach name $listed_pins {
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" &&
      ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    incr unread
    continue
  }
  set object [expr {$port ne "NULL" ? [get_ports $name] : [get_pins $name]}]
  if {[llength [find_timing_paths -to $object -path_delay max -group_path_count 1]]} {
    incr setup_only
    continue
  }
  lappend unconstrained $name
}
judge route_unconstrained [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained endpoints ($unread unread inputs and $setup_only pins timed for setup alone set aside) [lrange $unconstrained 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set m4_grid [expr {round($m4_pitch * $dbu)}]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set faults {}
  if {[$inst getOrient] ni $macro_orients} {
    lappend faults "orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box yMin] % $m4_grid} {
    lappend faults "origin off the grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
        [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    lappend bad_macros "$name: [join $faults {, }]"
  }
}
judge route_macros [expr {[llength $macros] > 0 && [llength $bad_macros] == 0}] \
  "[llength $macros] macros on grid, inside the core, fixed, $macro_orients [lrange $bad_macros 0 4]"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------
# Every supply pin on a supply net, and each supply net's shapes in one
# piece with every instance that it feeds.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
judge route_supply [expr {[llength $open_pins] == 0}] \
  "[llength $open_pins] supply pins off a supply net [lrange $open_pins 0 4]"

set supply_nets [lmap net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { $net getName } else { continue }
}]
foreach name [lsort $supply_nets] {
  set error_file [file join $out_dir grid_$name.rpt]
  file delete $error_file
  set ok [expr {![catch {check_power_grid -net $name -error_file $error_file} message]}]
  judge route_supply $ok "supply net $name in one piece with every instance it feeds[expr {$ok ? "" : ": $message"}]"
}
judge route_supply [expr {[llength $supply_nets] >= 2}] "supply nets [lsort $supply_nets]"

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------
# A signal net with two or more pins must carry wires. The outputs of the
# spare cells (spare_*) are left open on purpose, so that a change after
# tape-out can take them into use with metal alone. They belong to no net,
# so this rule, the only one here on signal nets, leaves them out, and the
# spares are counted by name. Their tie nets hold two or more pins and are
# held to the rule like any other net.
set spare_cells 0
set open_outputs 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_cells
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr open_outputs
    }
  }
}
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
judge route_unrouted [expr {[llength $unrouted] == 0 && $routed > 0}] \
  "[llength $unrouted] unrouted nets of [expr {$routed + [llength $unrouted]}], $open_outputs open outputs of the $spare_cells spare cells left out [lrange $unrouted 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CHECK FAIL: $failures findings"
  exit 1
}
if {$listed} {
  puts "CHECK OPEN: $listed misses in the pending list"
  exit 0
}
puts "CHECK PASS"
exit 0
