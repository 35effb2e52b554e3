# ============================================================================
# check_floorplan.tcl  --  floorplan, pin and layer targets of a layout
# ============================================================================
# Reads one DEF of the layout (CHECK_DEF) with the flow's views and holds it,
# and the flow's settings, to the floorplan targets of the specification.
# Prints one line a finding and ends with CHECK PASS or CHECK FAIL.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir vallenar_lsu setup.tcl]

set def_file $::env(CHECK_DEF)
set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target(outline)          {462.24 231.12}
set target(aspect)           2.0
set target(aspect_tolerance) 0.01
set target(utilization)      0.62
set target(util_tolerance)   0.01
set target(placed_util_max)  0.80
set target(macro_master)     fakeram7_64x256
set target(macro_count)      30
set target(macro_orients)    {R0 MY}
set target(m4_pitch)         0.048
set target(keepout_um)       1.0
set target(top_signal_layer) M7
set target(supply_layers)    {M8 M9}
set target(north_order) {
  lp0_req_valid lp0_req_id lp0_req_va lp0_req_pa lp0_req_size lp0_req_signed
  lp0_req_ready lp0_resp_valid lp0_resp_id lp0_resp_data lp0_resp_fault
  lp1_req_valid lp1_req_id lp1_req_va lp1_req_pa lp1_req_size lp1_req_signed
  lp1_req_ready lp1_resp_valid lp1_resp_id lp1_resp_data lp1_resp_fault
  sp_req_valid sp_req_op sp_req_id sp_req_va sp_req_pa sp_req_size sp_req_data
  sp_req_ready
  clk rst_n
  l2_req_valid l2_req_id l2_req_addr l2_req_ready
  l2_binv_valid l2_binv_addr l2_binv_ready
  l2_fill_valid l2_fill_id l2_fill_beat l2_fill_error l2_fill_data l2_fill_credit
  l2_wb_valid l2_wb_kind l2_wb_addr l2_wb_beat l2_wb_data l2_wb_credit
}
set target(west_ring) {
  ring_in_valid ring_in_write ring_in_addr ring_in_data
  ring_out_valid ring_out_write ring_out_addr ring_out_data
  ring_clk ring_rst_n
}
set target(west_scan) {scan_en scan_in scan_out}
set target(scan_chains)      16
set target(chain_balance)    0.05
set target(scan_first_stage) {*sync.stage\[0\]*}

set failures 0
proc finding {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Read the layout
# ----------------------------------------------------------------------------
foreach lef $flow(lef) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die must be the frozen outline to the database unit, from the origin.
set die  [$block getDieArea]
set die_width  [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
lassign $target(outline) frozen_width frozen_height
finding [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
               [$die xMax] == round($frozen_width * $dbu) && [$die yMax] == round($frozen_height * $dbu)}] \
  [format "outline %.3f x %.3f um from (%.3f, %.3f), frozen at %.2f x %.2f um" \
    $die_width $die_height [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] $frozen_width $frozen_height]
finding [expr {[info exists flow(outline)] && [llength $flow(outline)] == 2 &&
               round([lindex $flow(outline) 0] * $dbu) == round($frozen_width * $dbu) &&
               round([lindex $flow(outline) 1] * $dbu) == round($frozen_height * $dbu)}] \
  "flow setting outline [expr {[info exists flow(outline)] ? $flow(outline) : {unset}}]"
set aspect [expr {$die_width / $die_height}]
finding [expr {abs($aspect - $target(aspect)) <= $target(aspect_tolerance) * $target(aspect)}] \
  [format "aspect %.3f, long side north" $aspect]
# The core fills the die. A DEF carries no core box, and rows are cut
# around macros, so the die stands for the core.
set core_area [expr {$die_width * $die_height}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# At the floorplan the cells are the synthesized netlist, which sized the
# outline. Later stages add scan, repair and clock cells, so only a ceiling
# holds there.
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} || [$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "floorplan"} {
  finding [expr {abs($utilization - $target(utilization)) <= $target(util_tolerance)}] \
    [format "utilization %.1f%% at the floorplan (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target(utilization)}]]
} else {
  finding [expr {$utilization <= $target(placed_util_max)}] \
    [format "utilization %.1f%% at stage %s (ceiling %.0f%%)" [expr {100 * $utilization}] $stage [expr {100 * $target(placed_util_max)}]]
}
finding [expr {$flow(utilization) == $target(utilization)}] \
  "flow setting utilization $flow(utilization)"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set count 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $target(macro_master)} {
    incr count
  }
}
finding [expr {$count == $target(macro_count) && [llength $macros] == $target(macro_count)}] \
  "$count $target(macro_master) macros of [llength $macros] blocks"

set m4_grid [expr {round($target(m4_pitch) * $dbu)}]
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  finding [expr {$orient in $target(macro_orients)}] "macro $name orientation $orient"
  finding [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed"
  finding [expr {[$box yMin] % $m4_grid == 0}] \
    [format "macro %s origin y %.3f um on the M4 grid" $name [expr {[$box yMin] / $dbu}]]
  finding [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] &&
                 [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}] "macro $name inside the die"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell may stand within the keep-out distance of a macro.
set keepout [expr {round($target(keepout_um) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keepout && [$box xMin] < [$mbox xMax] + $keepout &&
        [$box yMax] > [$mbox yMin] - $keepout && [$box yMin] < [$mbox yMax] + $keepout} {
      lappend intruders "[$inst getName] at [$macro getName]"
      break
    }
  }
}
finding [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside a macro keep-out of $target(keepout_um) um [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    return [list $x $y $layer]
  }
  return {}
}

# A pin counts for an edge when its centre lies within 1 um of it.
proc edge_of {x y} {
  set die $::die
  set near [expr {round($::dbu)}]
  if {$y >= [$die yMax] - $near} {return north}
  if {$y <= [$die yMin] + $near} {return south}
  if {$x <= [$die xMin] + $near} {return west}
  if {$x >= [$die xMax] - $near} {return east}
  return inside
}

proc port_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list 0 $bterm]
    } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc check_side {names side axis} {
  set previous {}
  set placed 0
  set wrong_side {}
  set out_of_order {}
  foreach name $names {
    set bits [port_bits $name]
    if {![llength $bits]} {
      finding 0 "port $name exists"
      continue
    }
    foreach bterm $bits {
      set place [pin_place $bterm]
      if {![llength $place]} {
        lappend wrong_side "[$bterm getName] unplaced"
        continue
      }
      lassign $place x y layer
      if {[edge_of $x $y] ne $side} {
        lappend wrong_side "[$bterm getName] on [edge_of $x $y]"
      }
      set coordinate [expr {$axis eq "x" ? $x : -$y}]
      if {$previous ne "" && $coordinate <= [lindex $previous 0]} {
        lappend out_of_order "[$bterm getName] after [lindex $previous 1]"
      }
      set previous [list $coordinate [$bterm getName]]
      incr placed
    }
  }
  finding [expr {[llength $wrong_side] == 0}] "$placed pins on the $side edge [lrange $wrong_side 0 4]"
  finding [expr {[llength $out_of_order] == 0}] "pin order on the $side edge [lrange $out_of_order 0 4]"
  return $placed
}

set north_count [check_side $target(north_order) north x]
finding [expr {$north_count == 1155}] "$north_count north pins (1,155 planned)"

# West edge: ring first from the north, then its clock and reset, then scan.
check_side [concat $target(west_ring) $target(west_scan)] west y

set layer_faults {}
set top_routing [[[ord::get_db_tech] findLayer $target(top_signal_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {[llength $place] && [[[ord::get_db_tech] findLayer [lindex $place 2]] getRoutingLevel] > $top_routing} {
    lappend layer_faults [$bterm getName]
  }
}
finding [expr {[llength $layer_faults] == 0}] "pins at or below $target(top_signal_layer) [lrange $layer_faults 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_top [lindex [split $flow(signal_layers) -] end]
finding [expr {$signal_top eq $target(top_signal_layer)}] "flow signal layers $flow(signal_layers)"

# Signal wiring is read from the DEF's NETS section, which holds no supply.
set high_wires {}
set def_channel [open $def_file]
set in_nets 0
set net_name ""
while {[gets $def_channel line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set net_name $name
    }
    foreach layer_name $target(supply_layers) {
      if {[regexp "\\m${layer_name}\\M" $line] && [lindex $high_wires end] ne $net_name} {
        lappend high_wires $net_name
      }
    }
  }
}
close $def_channel
finding [expr {[llength $high_wires] == 0}] "signal wires below $target(supply_layers) [lrange $high_wires 0 4]"

foreach layer_name [expr {$stage eq "floorplan" ? {} : $target(supply_layers)}] {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
          set found 1
          break
        }
      }
    }
  }
  finding $found "supply straps on $layer_name"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chain list that the clock tree stage wrote (CHECK_CHAINS) is held to
# the chain targets and traced through the layout's links, from each
# scan_in port through buffers, inverters and flip-flops to its scan_out
# port. Repair puts buffers and inverters on some links.
# The output of a buffer or inverter: one input and one output pin.
proc single_output {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [expr {$inputs == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

proc chain_loads {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL"} {
      continue
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend flops $inst
      } elseif {[set output [single_output $inst]] ne ""} {
        lappend queue [$output getNet]
      }
    }
  }
  return [list $flops $ports]
}

proc check_chains {file} {
  if {[catch {open $file} handle]} {
    finding 0 "scan chain list $file exists"
    return
  }
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines 0] ne "chain\tclock\tlength\tfirst\tlast"} {
    finding 0 "scan chain list header: [lindex $lines 0]"
    return
  }
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]] ||
        ![string is integer -strict [lindex $fields 2]]} {
      finding 0 "scan chain list line understood: $line"
      return
    }
    lappend rows $fields
  }

  set scan_ports [llength [port_bits scan_in]]
  finding [expr {[llength $rows] == $::target(scan_chains) && $scan_ports == $::target(scan_chains)}] \
    "[llength $rows] scan chains listed, $scan_ports scan_in ports ($::target(scan_chains) planned)"

  # Spare flip-flops (spare_*) are counted apart, since their scan inputs
  # stay tied and no chain holds them.
  set flops 0
  set spares 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
    } else {
      incr flops
    }
  }
  set total 0
  set clock_lengths {}
  set ring_chain [expr {$::target(scan_chains) - 1}]
  foreach row $rows {
    lassign $row chain clock length first last
    incr total $length
    set wanted [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    finding [expr {$clock eq $wanted}] "chain $chain clocked by $clock"
    if {$clock eq "clk"} {
      lappend clock_lengths $length
    }
    finding [expr {![string match $::target(scan_first_stage) $last]}] \
      "chain $chain ends on $last, not a synchronizer first stage"

    # Trace the chain in the layout
    set scan_in [$::block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
      finding 0 "chain $chain has a scan_in port"
      continue
    }
    set net [$scan_in getNet]
    set traced {}
    set ended 0
    while {[llength $traced] <= $length} {
      lassign [chain_loads $net] next ports
      if {[llength $next] == 1} {
        set inst [lindex $next 0]
        lappend traced [string map {\\ ""} [$inst getName]]
        set net [[$inst findITerm QN] getNet]
      } else {
        set ended [expr {[llength $next] == 0 && "scan_out\[$chain\]" in $ports}]
        break
      }
    }
    finding [expr {$ended && [llength $traced] == $length &&
                   [lindex $traced 0] eq $first && [lindex $traced end] eq $last}] \
      "chain $chain traced to scan_out\[$chain\] through [llength $traced] flip-flops, $length listed"
  }
  finding [expr {$total == $flops}] \
    "$total flip-flops in the chains, $flops scan flip-flops placed, $spares spare flip-flops left out"

  if {[llength $clock_lengths]} {
    set mean [expr {double([tcl::mathop::+ {*}$clock_lengths]) / [llength $clock_lengths]}]
    set longest [tcl::mathfunc::max {*}$clock_lengths]
    finding [expr {$longest <= (1.0 + $::target(chain_balance)) * $mean}] \
      [format "longest clk chain %d flip-flops, %.1f%% over the mean of %.1f" \
        $longest [expr {100.0 * ($longest / $mean - 1.0)}] $mean]
  }
}

if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  check_chains $::env(CHECK_CHAINS)
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "CHECK FAIL: $failures findings"
  exit 1
}
puts "CHECK PASS"
exit 0
