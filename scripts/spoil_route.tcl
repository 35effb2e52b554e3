# ============================================================================
# spoil_route.tcl  --  makes a bad copy of the routed stage
# ============================================================================
# The copy in SPOIL_OUT turns the first macro by 180 degrees, strips the
# wires of one net, takes one flip-flop off its clock and one cell off its
# supply, and adds a constraint warning, a router violation and a negative
# setup and hold slack to the reports, so the route check must fail on each.
# The file pending in SPOIL_OUT lists the router violations and the hold
# slack at figures better than the copy's, so that both fail as listed
# items that got worse.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}
set flow(top)   vallenar_lsu
set flow(build) $::env(CHECK_BUILD)
source [file join $flow_dir $flow(top) setup.tcl]

set out $::env(SPOIL_OUT)
file delete -force $out

# ----------------------------------------------------------------------------
# Logs and reports
# ----------------------------------------------------------------------------
foreach stage {floorplan pdn place cts} {
  file mkdir [file join $out $stage]
  file copy [file join $flow(build) $stage $stage.log] [file join $out $stage $stage.log]
}
set route_in  [file join $flow(build) route]
set route_out [file join $out route]
file mkdir $route_out

file copy [file join $route_in route.log] [file join $route_out route.log]
set handle [open [file join $route_out route.log] a]
puts $handle {[WARNING STA-0363] pin 'u_spoiled/Q' not found.}
close $handle

# Each copy keeps its report's time, since the route check reads the newer
# of drc.rpt and drc_antenna.rpt.
set drc_reports [lsort [glob -nocomplain -directory $route_in drc*.rpt]]
set violations [dict create]
foreach file $drc_reports {
  set copy [file join $route_out [file tail $file]]
  file copy $file $copy
  set handle [open $copy]
  dict set violations $file [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  set handle [open $copy a]
  puts $handle "violation type: Short"
  puts $handle "\tsrcs: net:spoiled_a net:spoiled_b"
  puts $handle "\tbbox = ( 1.0000, 1.0000 ) - ( 1.0200, 1.0200 ) on Layer M3"
  close $handle
  file mtime $copy [file mtime $file]
}
set read_reports {}
foreach name {drc.rpt drc_antenna.rpt} {
  set file [file join $route_in $name]
  if {[file exists $file]} {
    lappend read_reports [list [file mtime $file] $file]
  }
}
if {![llength $read_reports]} {
  error "spoil: no router DRC report that the route check reads in $route_in"
}
set newest [lindex [lsort -integer -index 0 $read_reports] end 1]
set listed_violations [dict get $violations $newest]

set handle [open [file join $route_in $flow(top).rpt]]
set text [read $handle]
close $handle
if {![regexp -line {^hold_wns_ps\s+(\S+)$} $text -> hold_slack] || ![string is double -strict $hold_slack]} {
  error "spoil: route report has no hold_wns_ps"
}
set listed_hold [expr {min($hold_slack, 0.0) - 1.0}]
regsub -line {^(setup_wns_ps\s+)\S+$} $text {\1-1.0} text
regsub -line {^(hold_wns_ps\s+)\S+$} $text "\\1[expr {$listed_hold - 1.0}]" text
set handle [open [file join $route_out $flow(top).rpt] w]
puts -nonewline $handle $text
close $handle

set handle [open [file join $out pending] w]
puts $handle [format "%-28s %d router violations in %s before it was spoiled" \
  route_drc $listed_violations [file tail $newest]]
puts $handle [format "%-28s %.1f ps of hold slack, 1 ps better than the spoiled copy" route_hold_slack $listed_hold]
close $handle

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
flow_load_stage route
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    puts "spoil: macro [$inst getName] turned R180"
    break
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
      [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "spoil: wires of net [$net getName] removed"
    break
  }
}

# A flip-flop off the clock tree, a spare where the layout has one, must
# fail the constraint check.
set unclocked ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {$unclocked eq "" || [string match spare_* [$inst getName]]} {
    set unclocked $inst
  }
  if {[string match spare_* [$inst getName]]} {
    break
  }
}
[$unclocked findITerm CLK] disconnect
puts "spoil: [$unclocked getName] taken off its clock"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "spoil: [$inst getName]/VDD taken off its supply"
    break
  }
}

write_db [file join $route_out $flow(top).odb]
