# ============================================================================
# cts.tcl  --  clock trees, early SRAM clocks, scan order and repair
# ============================================================================
flow_load_stage place
flow_read_constraints 0
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set folder [file join $flow(build) cts]
file mkdir $folder

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the 30 SRAMs on a tree of their own, apart from
# the registers. Each SRAM is clocked through its own clock gate, so the
# gate's clock pin is taken off before the tree is built and hung on the
# register tree afterwards. The gate is moved beside the SRAM's clock pin,
# where it drives a stub of a few microns. An SRAM without a gate is taken
# off by its own clock pin.
proc sram_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [sram_clock_gate $inst]
    if {$gate eq ""} {
      set iterm [$inst findITerm clk]
    } else {
      set iterm [$gate findITerm CLK]
      lassign [[$inst findITerm clk] getAvgXY] found x y
      set side [expr {[$inst getOrient] eq "MY" ? 2 : -3}]
      $gate setLocation [expr {$x + $side * $dbu}] $y
    }
    lappend sram_clocks $inst $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG*_ASAP7_75t_L $master]} {
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_L _75t_SL} $master]]
  }
}
source [file join [file dirname [info script]] clock_gates.tcl]
clock_gate_copies
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Skew is bounded: skew spent on setup costs hold cells on the scan links,
# and sign-off holds the port registers near the mean arrival. Branches
# behind the clock gates are balanced against the free tree. A bound of 20
# ps made the tree 26 ps later for 1 ps less skew.
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] \
  -no_inverters -apply_ndr half -max_skew $flow(clock_max_skew) -max_slew $flow(clock_max_slew)

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] scan.tcl]
scan_restitch_by_branch cts

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM is clocked a set lead ahead of the mean clock arrival of the
# registers that launch into it, at SS. It gets a buffer of its own beside
# its clock pin, driven by a tap buffer beside a tree net within reach, so
# that the tree net carries one short stub and its other registers keep
# their arrival. The net is picked by predicted arrival from the nets that
# do not arrive late, then corrected from the measured arrival. What lead
# remains over the tolerance is taken up by delay buffers in front of the
# SRAM's own buffer, since a net can only be picked early.
flow_read_constraints 1
estimate_parasitics -placement

proc is_clock_buffer {inst} {
  return [expr {[lsearch -exact $::flow(clock_buffers) [[$inst getMaster] getName]] >= 0}]
}

# Buffers of the tree behind a net, clock gates and the SRAM clock cells
# excluded, each as {buffer arrival x y}.
proc tree_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_buffer $inst]
          || [string match sram_clock_* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      lappend found [list $inst $arrival $x $y]
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

# Tree net whose predicted arrival at the SRAM lies nearest the target
# without passing it. Every 10 um of distance costs as much as 1 ps of
# error, so near nets win among equals.
proc pick_tree_net {buffers x y target offset} {
  set best ""
  set best_score 1e30
  foreach entry $buffers {
    lassign $entry inst arrival inst_x inst_y
    set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($::dbu)}]
    set predicted [expr {$arrival + $offset + $::flow(sram_clock_wire_delay) * $distance}]
    set score [expr {abs($predicted - $target) + 0.1 * $distance}]
    if {$predicted > $target + $::flow(sram_clock_lead_tolerance)} {
      set score [expr {$score + 1000.0}]
    }
    if {$score < $best_score} {
      set best_score $score
      set best [list $inst $arrival $distance]
    }
  }
  return $best
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "cts: net [$net getName] has no driver"
}

# Tree net of an SRAM's tap buffer, moved up to three times by the error of
# the measured arrival.
proc feed_sram {entry} {
  lassign $entry name tap buffers x y target
  set offset $::flow(sram_clock_buffer_delay)
  set input [$tap findITerm A]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set source [net_driver [$input getNet]]
    lassign [$source getLocation] source_x source_y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($::dbu)}]
    set arrival [get_property [get_pins [$source getName]/Y] arrival_max_rise]
    set sram [get_property [get_pins $name/clk] arrival_max_rise]
    if {abs($sram - $target) <= $::flow(sram_clock_lead_tolerance) || $round == 3} {
      return
    }
    set offset [expr {$sram - $arrival - $::flow(sram_clock_wire_delay) * $distance}]
    set source [lindex [pick_tree_net $buffers $x $y $target $offset] 0]
    $input disconnect
    $input connect [[$source findITerm Y] getNet]
    $tap setLocation {*}[tap_point $source $x $y]
    size_tap $tap $source $x $y
  }
}

# Several SRAMs often take the same early tree net, and taps placed on its
# buffer piled up: eleven BUFx12 taps, each driving an ungated wire to its
# SRAM in every cycle, stood within 5 um and broke the VSS drop limit there
# (3.34% on the layout of the SRAM stack change). Each tap therefore stands
# part of the way from its tree buffer towards its SRAM.
proc tap_point {source x y} {
  lassign [$source getLocation] source_x source_y
  set share $::flow(sram_clock_tap_share)
  return [list [expr {round($source_x + $share * ($x - $source_x))}] \
               [expr {round($source_y + $share * ($y - $source_y))}]]
}

# A tap beyond reach of its SRAM drives the long wire with a stronger
# buffer, since a weak one broke the slew limit at the SRAM's buffer.
proc size_tap {tap source x y} {
  lassign [$source getLocation] source_x source_y
  set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($::dbu)}]
  set master $::flow(sram_clock_tap_buffer)
  if {$distance > $::flow(sram_clock_reach)} {
    set master $::flow(sram_clock_far_tap_buffer)
  }
  $tap swapMaster [[ord::get_db] findMaster $master]
}

set srams {}
set index 0
foreach {inst iterm net} $sram_clocks {
  set name [$inst getName]
  set macro_pin [$inst findITerm clk]
  lassign [$macro_pin getAvgXY] found x y
  set target [expr {[flow_sram_launch_arrival $name] - $flow(sram_clock_lead)}]
  set buffers [tree_buffers $net]
  set source [lindex [pick_tree_net $buffers $x $y $target $flow(sram_clock_buffer_delay)] 0]
  $iterm connect [[$source findITerm Y] getNet]

  # The SRAM's own buffer stays behind its gate: the gate alone would drive
  # the SRAM's clock pin at over 300 ps of slew.
  set side [expr {[$inst getOrient] eq "MY" ? 1.5 : -2.0}]
  set buffer_x [expr {double($x) / $dbu + $side}]
  set buffer_y [expr {double($y) / $dbu}]
  insert_buffer -buffer_cell $flow(sram_clock_buffer) -load_pins [get_pins $name/clk] \
    -location [list $buffer_x $buffer_y] \
    -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
  set buffer [net_driver [$macro_pin getNet]]
  if {[$iterm getInst] eq $inst} {
    set front [$buffer findITerm A]
  } else {
    set front $iterm
  }
  lassign [tap_point $source $x $y] tap_x tap_y
  insert_buffer -buffer_cell $flow(sram_clock_tap_buffer) \
    -load_pins [get_pins [[$front getInst] getName]/[[$front getMTerm] getName]] \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
    -buffer_name sram_clock_tap_$index -net_name sram_clock_tap_$index
  set tap [net_driver [$front getNet]]
  size_tap $tap $source $x $y
  lappend srams [list $name $tap $buffers $x $y $target $buffer $buffer_x $buffer_y]
  feed_sram [lindex $srams end]
  incr index
}

# Delay buffers for the SRAMs still clocked early. Later SRAMs load the
# same tree nets, so all are measured again in each pass.
set delays 0
for {set pass 0} {$pass < 6} {incr pass} {
  estimate_parasitics -placement
  set padded 0
  foreach entry $srams {
    lassign $entry name tap buffers x y target buffer buffer_x buffer_y
    set sram [get_property [get_pins $name/clk] arrival_max_rise]
    if {$target - $sram > $flow(sram_clock_lead_tolerance)} {
      insert_buffer -buffer_cell $flow(sram_clock_delay_cell) \
        -load_pins [get_pins [$buffer getName]/A] -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clock_delay_$delays -net_name sram_clock_delay_$delays
      incr delays
      incr padded
    }
  }
  if {!$padded} {
    break
  }
}
puts "cts: $delays SRAM clock delay buffers"

foreach entry $srams {
  lassign $entry name tap
  set sram [get_property [get_pins $name/clk] arrival_max_rise]
  puts [format "cts: %-26s lead %6.1f ps, fed from %s" $name \
    [expr {[lindex $entry 5] + $flow(sram_clock_lead) - $sram}] \
    [[net_driver [[$tap findITerm A] getNet]] getName]]
}

# Repair must neither resize nor remove the SRAM clock cells, which would
# move the leads that were set here.
set_dont_touch [get_cells sram_clock_*]

# ----------------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
detailed_placement
flow_read_constraints 1
estimate_parasitics -placement
flow_save cts tree
flow_report_sram_clocks [file join $folder sram_clocks_tree.rpt]
flow_report_clock_branches [file join $folder clock_branches_tree.rpt]
report_clock_skew > [file join $folder skew_tree.rpt]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in the same session, since both
# corners are loaded. Hold cells are counted from the instance count.
repair_timing -setup -repair_tns 100
set before_hold [llength [$block getInsts]]
unset_dont_use $flow(hold_cells)
repair_timing -hold -hold_margin $flow(hold_margin)
set_dont_use $flow(hold_cells)
set ::flow(hold_cells_added) [expr {[llength [$block getInsts]] - $before_hold}]
puts "cts: hold repair added $::flow(hold_cells_added) cells"
repair_timing -setup -repair_tns 100
flow_buffer_bare_inputs
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > [file join $folder skew.rpt]
flow_report_sram_clocks [file join $folder sram_clocks.rpt]
flow_report_clock_branches [file join $folder clock_branches.rpt]
flow_report_banks cts
flow_report_port_registers [file join $folder port_registers.rpt]
flow_save cts
