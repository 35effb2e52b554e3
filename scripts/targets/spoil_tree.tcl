# ============================================================================
# spoil_tree.tcl  --  layout copy with one clock tree buffer off SLVT
# ============================================================================
# The copy in SPOIL_OUT holds the last stage built in SPOIL_BUILD with the
# root buffer of clk moved to the RVT cell of the same size, and the
# floorplan, so the targets must fail on its clock tree flavour.
set script_dir [file dirname [file normalize [info script]]]
set flow_dir   [file join [file dirname [file dirname $script_dir]] flow]
foreach library [lsort [glob [file join $flow_dir lib *.tcl]]] {
  source $library
}
source [file join $flow_dir vallenar_lsu setup.tcl]

set build $::env(SPOIL_BUILD)
set out   $::env(SPOIL_OUT)
set top   vallenar_lsu

set stage ""
foreach candidate {finish route cts} {
  if {[file exists [file join $build $candidate $top.odb]]} {
    set stage $candidate
    break
  }
}
if {$stage eq ""} {
  error "spoil: no clock tree stage in $build"
}

flow_read_views
read_db [file join $build $stage $top.odb]
set block [ord::get_db_block]

# The root buffer of clk, since repair also uses the tree's cells on signal
# nets
set spoiled ""
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spoil: no clk port in $stage"
}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[$iterm isInputSignal] && [lsearch -exact $flow(clock_buffers) $master] >= 0} {
    set replacement [[ord::get_db] findMaster [string map {_75t_SL _75t_R} $master]]
    if {$replacement eq "NULL"} {
      error "spoil: no RVT cell for $master"
    }
    $inst swapMaster $replacement
    set spoiled $inst
    puts "spoil: [$inst getName] moved from $master to [$replacement getName]"
    break
  }
}
if {$spoiled eq ""} {
  error "spoil: no clock tree buffer in $stage"
}

file delete -force $out
file mkdir [file join $out $stage] [file join $out floorplan]
write_db [file join $out $stage $top.odb]
file copy [file join $build floorplan $top.odb] [file join $out floorplan $top.odb]
