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
# Skew is bounded: skew spent on setup cost thousands of hold buffers on the
# scan links, and sign-off holds the port registers near the mean arrival.
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] \
  -no_inverters -apply_ndr half -max_skew $flow(clock_max_skew)

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM is clocked about 50 ps at SS ahead of the registers near it, so
# that the SRAM's 50 ps hold time needs few delay cells on its inputs. It gets
# a buffer of its own beside its clock pin, fed from the nearest tree net
# whose arrival leaves that lead after the buffer's own delay.
flow_read_constraints 1
estimate_parasitics -placement

proc is_clock_buffer {inst} {
  return [expr {[lsearch -exact $::flow(clock_buffers) [[$inst getMaster] getName]] >= 0}]
}

proc late_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

# Buffers of the tree behind a net, clock gates excluded, each as
# {buffer arrival last_level}.
proc tree_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_buffer $inst]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      set last 1
      foreach load [$out getITerms] {
        if {[$load isInputSignal] && [is_clock_buffer [$load getInst]]} {
          set last 0
        }
      }
      lappend found [list $inst [late_arrival $inst] $last]
      lappend queue $out
    }
  }
  return $found
}

set dbu [$block getDbUnitsPerMicron]
set buffer_delay 35.0
set index 0
foreach {iterm net} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set buffers [tree_buffers $net]
  set nearest_leaf ""
  set best_distance 1e30
  foreach entry $buffers {
    lassign $entry inst arrival last
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$last && $distance < $best_distance} {
      set nearest_leaf $entry
      set best_distance $distance
    }
  }
  if {$nearest_leaf ne ""} {
    set target [expr {[lindex $nearest_leaf 1] - $flow(sram_clock_lead) - $buffer_delay}]
    set best_distance 1e30
    foreach entry $buffers {
      lassign $entry inst arrival last
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$arrival <= $target && $distance < $best_distance} {
        set net [[$inst findITerm Y] getNet]
        set best_distance $distance
      }
    }
  }
  $iterm connect $net
  set pin [get_pins [[$iterm getInst] getName]/clk]
  set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1.5 : -2.0}]
  insert_buffer -buffer_cell $flow(sram_clock_buffer) -load_pins $pin \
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
flow_report_sram_clocks [file join $flow(build) cts sram_clocks.rpt]
flow_save cts tree

repair_timing -setup -repair_tns 100
unset_dont_use $flow(hold_cells)
repair_timing -hold -hold_margin $flow(hold_margin)
set_dont_use $flow(hold_cells)
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew > [file join $flow(build) cts skew.rpt]
flow_report_banks cts
flow_report_port_registers [file join $flow(build) cts port_registers.rpt]
flow_save cts
