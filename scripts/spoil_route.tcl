# ============================================================================
# spoil_route.tcl  --  makes a bad copy of the routed stage
# ============================================================================
# The copy in SPOIL_OUT turns the first macro by 180 degrees, strips the
# wires of one net, takes one flip-flop off its clock and one cell off its
# supply, and adds a constraint warning, a router violation and a negative
# setup slack to the reports, so the route check must fail on each.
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

set drc_reports [lsort [glob -nocomplain -directory $route_in drc*.rpt]]
foreach file $drc_reports {
  file copy $file [file join $route_out [file tail $file]]
  set handle [open [file join $route_out [file tail $file]] a]
  puts $handle "violation type: Short"
  puts $handle "\tsrcs: net:spoiled_a net:spoiled_b"
  puts $handle "\tbbox = ( 1.0000, 1.0000 ) - ( 1.0200, 1.0200 ) on Layer M3"
  close $handle
}

set handle [open [file join $route_in $flow(top).rpt]]
set text [read $handle]
close $handle
regsub -line {^(setup_wns_ps\s+)\S+$} $text {\1-1.0} text
set handle [open [file join $route_out $flow(top).rpt] w]
puts -nonewline $handle $text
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
