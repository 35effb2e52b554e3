# ============================================================================
# pdn.tcl  --  rails, M8/M9 mesh and macro via stacks
# ============================================================================
flow_load_stage floorplan
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and M9 straps
# ----------------------------------------------------------------------------
# The deck allows M9 at most 2 um wide, so the straps are narrow and many: a
# strap of each net every 6.48 um, two or three of each under every 16 um
# bump of the parent. M9 meets the M2 rails and the SRAM's M4 supply stripes
# through via stacks, and M3 to M7 carry no straps. The stacks are held to
# three cuts across and to the least width on M6 to M8, so that they take few
# vertical tracks. Cuts stand 0.114 um apart at every level, which keeps V6
# and V8 spacing.
set strap_pitch  $flow(strap_pitch)
set strap_offset $flow(strap_offset)
set m9_width     $flow(m9_width)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $m9_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns $flow(stack_columns) \
  -min_width_layers {M6 M7 M8}

define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns $flow(stack_columns) \
  -min_width_layers {M6 M7 M8}

pdngen

# ----------------------------------------------------------------------------
# M8 bands
# ----------------------------------------------------------------------------
# pdngen takes M8 for the layer that must meet the rails between macros and
# stops, since M8 runs parallel to them, so M8 is drawn here. Each band is
# centred on a rail of its net, covers the rails on either side, and runs the
# whole width of the die, so that it joins every M9 strap of its net through
# the stacks on its rails. Its edges keep clear of the landings of the other
# net's stacks on the next rails. The bands carry the current across the
# straps: the drop analysis found the M8 spread the largest share of the
# drop at the SRAMs farthest from the bumps.
set band_height $flow(m8_band_height)
set die         [$block getDieArea]

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -integer -index 0 $boxes]
}

proc band_boxes {net} {
  set die [$::block getDieArea]
  return [lmap box [strap_boxes $net M8] {
    expr {[lindex $box 2] - [lindex $box 0] == [$die dx] ? $box : [continue]}
  }]
}

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Rails of VSS lie on even multiples of the row height and those of VDD on
# odd ones. Each period of rows holds one band of each net, half a period
# apart.
set m8 [$tech findLayer M8]
set row_height 0.27
set period [expr {$flow(m8_band_period) * $row_height}]
set bands 0
dict for {net rows} $flow(m8_band_rows) {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach row $rows {
    for {set y [expr {$row * $row_height}]} {$y + $band_height < [$die yMax] / double($dbu)} {set y [expr {$y + $period}]} {
      if {$y - $band_height / 2 < 0} {
        continue
      }
      set y_min [expr {round(($y - $band_height / 2) * $dbu)}]
      set y_max [expr {round(($y + $band_height / 2) * $dbu)}]
      odb::dbSBox_create $swire $m8 [$die xMin] $y_min [$die xMax] $y_max STRIPE
      incr bands
    }
  }
}
puts "pdn: $bands M8 bands"

# A band covers the rails of the other net beside its own, and over the
# SRAMs the stacks follow the SRAM's supply stripes, not the rails, so some
# land on M8 inside or too near a band. A stack of the other net there would
# short, and one of the band's own net at its edge leaves a notch. Both are
# removed, with the fill pads that pdngen drew on them; every SRAM keeps many
# others, and each covered rail gets a jumper in their place (below).
set margin [expr {round(0.04 * $dbu)}]
set removed 0
set jumpers {}
foreach {net other} {VDD VSS VSS VDD} {
  set own_bands [band_boxes $net]
  set other_bands [band_boxes $other]
  set doomed {}
  set stacks {}
  set from_rail {}
  set covered {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set place "[$box xCenter],[$box yCenter]"
      if {![$box isVia]} {
        if {[$box getWireShapeType] eq "DRCFILL"} {
          lappend stacks $place $box
        }
        continue
      }
      lassign [via_layers $box] bottom top
      if {$bottom eq "M1"} {
        continue
      }
      if {$bottom eq "M2"} {
        dict set from_rail $place 1
      }
      lappend stacks $place $box
      if {$bottom ne "M8" && $top ne "M8"} {
        continue
      }
      foreach band $other_bands {
        if {[$box yMin] < [lindex $band 3] + $margin && [$box yMax] > [lindex $band 1] - $margin} {
          dict set doomed $place 1
          dict set covered $place 1
        }
      }
      foreach band $own_bands {
        set inside [expr {[$box yMin] >= [lindex $band 1] && [$box yMax] <= [lindex $band 3]}]
        set apart  [expr {[$box yMin] >= [lindex $band 3] + $margin || [$box yMax] <= [lindex $band 1] - $margin}]
        if {!$inside && !$apart} {
          dict set doomed $place 1
        }
      }
    }
  }
  foreach {place box} $stacks {
    if {[dict exists $doomed $place]} {
      odb::dbSBox_destroy $box
    }
  }
  foreach place [dict keys $covered] {
    if {[dict exists $from_rail $place]} {
      lappend jumpers $net {*}[split $place ,]
    }
  }
  incr removed [dict size $doomed]
}
puts "pdn: $removed stacks removed at M8 bands"

# ----------------------------------------------------------------------------
# Stack thinning
# ----------------------------------------------------------------------------
# A stack from the rails to M9 takes a horizontal track on M4 and M6 where it
# stands, and the crossbars cross the bank rows on those layers. Each rail
# therefore keeps a stack under every other M9 strap of its net, alternating
# from rail to rail. Stacks under the M8 bands stay, since they join M8 to
# M9, and so do the SRAMs' own, whose current the drop analysis found
# short of stacks when they were thinned too.
proc stack_key {box} {
  return "[$box xCenter],[$box yCenter]"
}

# The SRAM's signal pins fill every M4 track of their groups along its pin
# edge, so no rail stack may stand within reach of the edge beside a group,
# where it would block the tracks that lead out of the pins. Between the
# groups, and above and below the SRAM, the edge is free: rails there keep
# their stacks, which feed the clock buffers and taps that gather at the edge.
set pin_edges {}
set pin_reach  [expr {round(2.5 * $dbu)}]
set pin_margin [expr {round(0.5 * $dbu)}]
set group_gap  [expr {round(1.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$bbox xMax] : [$bbox xMin]}]
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  lassign [lindex $spans 0] low high
  foreach span [lrange $spans 1 end] {
    if {[lindex $span 0] - $high > $group_gap} {
      lappend pin_edges [list $edge [expr {$low - $pin_margin}] [expr {$high + $pin_margin}]]
      set low [lindex $span 0]
    }
    set high [expr {max($high, [lindex $span 1])}]
  }
  lappend pin_edges [list $edge [expr {$low - $pin_margin}] [expr {$high + $pin_margin}]]
}

# Pins on the die edge keep clear of the strap centres, but where a rail
# meets a strap only in part, beside a macro, its stack stands off the
# centre and can meet a pin. Stacks within 0.6 um of a signal pin go too.
# The supply pins that pdngen draws at the strap ends are left out: they
# took every stack of the two outer rails of each net.
set port_pins {}
set port_reach [expr {round(0.6 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc near_pin_edge {x y} {
  foreach edge $::pin_edges {
    lassign $edge edge_x y_min y_max
    if {abs($x - $edge_x) < $::pin_reach && $y > $y_min && $y < $y_max} {
      return 1
    }
  }
  foreach pin $::port_pins {
    lassign $pin x_min y_min x_max y_max
    if {$x > $x_min - $::port_reach && $x < $x_max + $::port_reach
        && $y > $y_min - $::port_reach && $y < $y_max + $::port_reach} {
      return 1
    }
  }
  return 0
}

set short_rail [expr {round($flow(short_rail) * $dbu)}]
set thinned 0
foreach net {VDD VSS} {
  set columns [lsort -integer -unique [lmap box [strap_boxes $net M9] {
    expr {([lindex $box 0] + [lindex $box 2]) / 2}
  }]]
  set m8_rows [lmap box [band_boxes $net] {list [lindex $box 1] [lindex $box 3]}]
  set stacks [dict create]
  set lowest [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[$box getWireShapeType] eq "DRCFILL"} {
          dict lappend stacks [stack_key $box] $box
        }
        continue
      }
      set bottom [lindex [via_layers $box] 0]
      if {$bottom eq "M1"} {
        continue
      }
      set key [stack_key $box]
      dict lappend stacks $key $box
      if {![dict exists $lowest $key] || $bottom < [dict get $lowest $key]} {
        dict set lowest $key $bottom
      }
    }
  }

  # Rail pieces in the channels between SRAMs are short and feed the clock
  # buffers that gather at the pin edges, so they are not thinned.
  set short_rails [dict create]
  foreach rail [strap_boxes $net M2] {
    lassign $rail x_min y_min x_max y_max
    if {$x_max - $x_min < $short_rail} {
      dict lappend short_rails [expr {($y_min + $y_max) / 2}] [list $x_min $x_max]
    }
  }

  # A stack is judged by its lowest via, and only those from the rails.
  set doomed [dict create]
  dict for {key bottom} $lowest {
    if {$bottom ne "M2"} {
      continue
    }
    lassign [split $key ,] x y
    set column [lsearch -exact $columns $x]
    if {$column < 0} {
      continue
    }
    set under_m8 0
    foreach row $m8_rows {
      if {$y >= [lindex $row 0] && $y <= [lindex $row 1]} {
        set under_m8 1
      }
    }
    set on_short_rail 0
    if {[dict exists $short_rails $y]} {
      foreach piece [dict get $short_rails $y] {
        if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
          set on_short_rail 1
        }
      }
    }
    set row_index [expr {round($y / (0.54 * $dbu))}]
    if {[near_pin_edge $x $y]} {
      dict set doomed $key edge
    } elseif {!$under_m8 && !$on_short_rail && ($row_index + $column) % 2} {
      dict set doomed $key parity
    }
  }

  # Every rail piece keeps a stack: where thinning would leave a short piece
  # between macros without one, its thinned stacks stay, and failing those,
  # the ones at the pin edges.
  set rail_stacks [dict create]
  dict for {key bottom} $lowest {
    if {$bottom eq "M2"} {
      lassign [split $key ,] x y
      dict lappend rail_stacks $y [list $x $key]
    }
  }
  foreach rail [strap_boxes $net M2] {
    lassign $rail x_min y_min x_max y_max
    set keys {}
    foreach y [dict keys $rail_stacks] {
      if {$y >= $y_min && $y <= $y_max} {
        foreach stack [dict get $rail_stacks $y] {
          if {[lindex $stack 0] >= $x_min && [lindex $stack 0] <= $x_max} {
            lappend keys [lindex $stack 1]
          }
        }
      }
    }
    set kept [lmap key $keys {expr {[dict exists $doomed $key] ? [continue] : $key}}]
    if {[llength $kept] || ![llength $keys]} {
      continue
    }
    foreach reason {parity edge} {
      foreach key $keys {
        if {[dict get $doomed $key] eq $reason} {
          dict unset doomed $key
          lappend kept $key
        }
      }
      if {[llength $kept]} {
        break
      }
    }
  }
  # The stacks nearest both ends of a rail piece stay too. Beside a macro
  # the clock taps and buffers gather at the piece's end, and parity alone
  # left one such piece fed from 11 um away (3.89% VSS drop, run 15).
  foreach rail [strap_boxes $net M2] {
    lassign $rail x_min y_min x_max y_max
    set ends {}
    foreach y [dict keys $rail_stacks] {
      if {$y >= $y_min && $y <= $y_max} {
        foreach stack [dict get $rail_stacks $y] {
          if {[lindex $stack 0] >= $x_min && [lindex $stack 0] <= $x_max} {
            lappend ends $stack
          }
        }
      }
    }
    if {![llength $ends]} {
      continue
    }
    set ends [lsort -integer -index 0 $ends]
    foreach stack [list [lindex $ends 0] [lindex $ends end]] {
      set key [lindex $stack 1]
      if {[dict exists $doomed $key] && [dict get $doomed $key] eq "parity"} {
        dict unset doomed $key
      }
    }
  }
  dict for {key boxes} $stacks {
    if {[dict exists $doomed $key]} {
      foreach box $boxes {
        odb::dbSBox_destroy $box
      }
    }
  }
  incr thinned [dict size $doomed]
}
puts "pdn: $thinned stacks thinned out"

# ----------------------------------------------------------------------------
# SRAM stacks at the read data pins
# ----------------------------------------------------------------------------
# The read data pins take every M4 track of the lowest part of the pin edge,
# and their wires climb to M5 and M6 within a few microns of it. An SRAM
# stack that stands there blocks those layers where they are fullest: in
# run 22 the router's shorts lay between the pin edge and the SRAM's own
# stack column 2.25 um inside it. Those stacks are removed over the height
# of the channel mouth; each SRAM keeps every other stack of both nets.
set mouth_height [expr {round($flow(channel_mouth_height) * $dbu)}]
set mouths {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$bbox xMax] : [$bbox xMin]}]
    lappend mouths [list [$bbox xMin] [$bbox xMax] $edge [$bbox yMin] [expr {[$bbox yMin] + $mouth_height}]]
  }
}
set sram_removed 0
foreach net {VDD VSS} {
  set stacks [dict create]
  set lowest [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set key [stack_key $box]
      if {![$box isVia]} {
        if {[$box getWireShapeType] eq "DRCFILL"} {
          dict lappend stacks $key $box
        }
        continue
      }
      set bottom [lindex [via_layers $box] 0]
      if {$bottom eq "M1"} {
        continue
      }
      dict lappend stacks $key $box
      if {![dict exists $lowest $key] || $bottom < [dict get $lowest $key]} {
        dict set lowest $key $bottom
      }
    }
  }
  dict for {key bottom} $lowest {
    if {$bottom ne "M4"} {
      continue
    }
    lassign [split $key ,] x y
    foreach mouth $mouths {
      lassign $mouth x_min x_max edge y_min y_max
      if {$x > $x_min && $x < $x_max && abs($x - $edge) < $pin_reach && $y >= $y_min && $y <= $y_max} {
        foreach box [dict get $stacks $key] {
          odb::dbSBox_destroy $box
        }
        incr sram_removed
        break
      }
    }
  }
}
puts "pdn: $sram_removed SRAM stacks removed at the read data pins"

# ----------------------------------------------------------------------------
# Rail jumpers
# ----------------------------------------------------------------------------
# A rail under a band of the other net cannot reach M9. Where its stacks
# stood, an M3 jumper joins it to the nearest rail of its net beside the
# band, which keeps stacks of its own. The jumpers are as wide as their V2
# cuts, as the deck asks of a cut on a single M3 wire. M3 allows only
# rectangles, and a jumper that met the wide M3 landing of a stack would
# form a T, so each jumper stands five tracks beside its stack column, clear
# of the landings.
set m3 [$tech findLayer M3]
set via23 [$tech findVia VIA23]
set jumper_half  [expr {round(0.009 * $dbu)}]
set jumper_end   [expr {round(0.014 * $dbu)}]
set jumper_shift [expr {round(0.18 * $dbu)}]
set rail_pitch  [expr {round(2 * $row_height * $dbu)}]
set drawn 0
foreach net {VDD VSS} {
  set other_bands [band_boxes [expr {$net eq "VDD" ? "VSS" : "VDD"}]]
  set rails [dict create]
  foreach rail [strap_boxes $net M2] {
    lassign $rail x_min y_min x_max y_max
    dict lappend rails [expr {($y_min + $y_max) / 2}] [list $x_min $x_max]
  }
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach {jumper_net column y} $jumpers {
    if {$jumper_net ne $net} {
      continue
    }
    set x [expr {$column + $jumper_shift}]
    foreach step {1 -1 2 -2} {
      set target [expr {$y + $step * $rail_pitch}]
      set free 1
      foreach band $other_bands {
        if {$target > [lindex $band 1] - $margin && $target < [lindex $band 3] + $margin} {
          set free 0
        }
      }
      set landed 0
      if {$free && [dict exists $rails $target] && [dict exists $rails $y]} {
        foreach piece [dict get $rails $target] {
          if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
            incr landed
          }
        }
        foreach piece [dict get $rails $y] {
          if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
            incr landed
          }
        }
      }
      if {$landed == 2} {
        odb::dbSBox_create $swire $m3 [expr {$x - $jumper_half}] [expr {min($y, $target) - $jumper_end}] \
          [expr {$x + $jumper_half}] [expr {max($y, $target) + $jumper_end}] STRIPE
        odb::dbSBox_create $swire $via23 $x $y STRIPE
        odb::dbSBox_create $swire $via23 $x $target STRIPE
        incr drawn
        break
      }
    }
  }
}
puts "pdn: $drawn rail jumpers"

# ----------------------------------------------------------------------------
# M5 landings
# ----------------------------------------------------------------------------
# The five-cut V4 array of a stack and the fill pad over it draw M5 0.48 um
# across, 20 times the least width, and the deck bars even multiples of it
# across the layer's direction (M5.W.3, 7,926 markers in run 12). Each such
# pad is widened by half the least width on both sides, to 21 times, which
# the layer's width table also allows, and then covers the via's own M5.
set m5 [$tech findLayer M5]
set least [$m5 getWidth]
set widened 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      set across [$box getDX]
      if {$across % (2 * $least) != 0} {
        continue
      }
      set x_min [expr {[$box xMin] - $least / 2}]
      set x_max [expr {[$box xMax] + $least / 2}]
      set y_min [$box yMin]
      set y_max [$box yMax]
      set type  [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m5 $x_min $y_min $x_max $y_max $type
      incr widened
    }
  }
}
puts "pdn: $widened M5 landings widened to an odd multiple of the least width"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Every SRAM must have two M9 straps of each net joined to its supply pins.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bbox [$inst getBBox]
  foreach net {VDD VSS} {
    set columns {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [lindex [via_layers $box] 0] eq "M4"
            && [$box xCenter] > [$bbox xMin] && [$box xCenter] < [$bbox xMax]
            && [$box yCenter] > [$bbox yMin] && [$box yCenter] < [$bbox yMax]} {
          dict set columns [$box xCenter] 1
        }
      }
    }
    if {[dict size $columns] < 2} {
      error "pdn: [$inst getName] has [dict size $columns] M9 crossings on $net"
    }
  }
}

flow_save pdn
