# ============================================================================
# cts.tcl  --  clock trees, early SRAM clocks and repair
# ============================================================================
flow_load_stage place
flow_read_constraints 0
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the 30 SRAMs on a tree of their own, far ahead
# of the registers. They are taken off before it runs and hung on the
# register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] \
  -no_inverters -apply_ndr half

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the input
# net of the nearest last-level buffer behind its clock. It is then clocked
# a little ahead of the registers that launch into it, and no tree net takes
# the load of several SRAM clock pins.
proc is_clock_buffer {inst} {
  return [expr {[lsearch -exact $::flow(clock_buffers) [[$inst getMaster] getName]] >= 0}]
}

proc last_level_buffers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      set below 0
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [is_clock_buffer [$load getInst]]} {
          set below 1
        }
      }
      if {$below} {
        lappend queue $out
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {iterm net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [last_level_buffers $net] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set net [[$best findITerm A] getNet]
  }
  $iterm connect $net
  set pin [get_pins [[$iterm getInst] getName]/clk]
  set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.5 : -2.0}]
  insert_buffer -buffer_cell [lindex $flow(clock_buffers) 0] -load_pins $pin \
    -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  incr index
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
detailed_placement
flow_read_constraints 1
estimate_parasitics -placement
flow_save cts tree

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $flow(hold_margin)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > [file join $flow(build) cts skew.rpt]
flow_save cts
