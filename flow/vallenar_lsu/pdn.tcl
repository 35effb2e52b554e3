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
# One M9 pair every 12.96 um puts at least one strap of each net under every
# 16 um bump of the parent. M9 meets the M2 rails and the SRAM's M4 supply
# stripes through via stacks, and M3 to M7 carry no straps. Cuts stand
# 0.114 um apart at every level, which keeps V6 and V8 spacing.
set strap_pitch  $flow(strap_pitch)
set strap_offset $flow(strap_offset)
set m9_width     $flow(m9_width)
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $m9_width}] -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

pdngen

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------
# pdngen takes M8 for the layer that must meet the rails between macros and
# stops, since M8 runs parallel to them. The M8 straps are therefore drawn
# here, one pair every 12.96 um. Each strap breaks around the M9 straps of
# the other net, whose stacks go down to the rails there. Where it crosses
# an M9 strap of its own net it rests on the M8 landings of the stacks below,
# whose V8 cuts join the two, so it needs no via of its own. Both edges lie
# on rails of the other net, which have no landings under this net's M9.
set m8_width  1.62
set m8_gap    0.2
set die       [$block getDieArea]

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

proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set m8 [$tech findLayer M8]
set gap [expr {round($m8_gap * $dbu)}]
set segments 0
foreach {net other offset} {VDD VSS 3.24 VSS VDD 9.99} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set other_columns [strap_boxes $other M9]
  set landings {}
  foreach box [[lindex [[$block findNet $net] getSWires] 0] getWires] {
    if {[$box isVia] && [lindex [via_layers $box] 0] eq "M8"} {
      lappend landings [list [$box xCenter] [$box yCenter]]
    }
  }
  for {set y $offset} \
      {$y + $m8_width < [$die yMax] / double($dbu)} {set y [expr {$y + $strap_pitch}]} {
    set y_min [expr {round($y * $dbu)}]
    set y_max [expr {round(($y + $m8_width) * $dbu)}]
    set x_start [$die xMin]
    foreach column [concat $other_columns [list [list [expr {[$die xMax] + $gap}] 0 0 0]]] {
      set x_end [expr {[lindex $column 0] - $gap}]
      set joined 0
      foreach landing $landings {
        lassign $landing x y_landing
        if {$x > $x_start && $x < $x_end && $y_landing > $y_min && $y_landing < $y_max} {
          set joined 1
          break
        }
      }
      if {$joined} {
        odb::dbSBox_create $swire $m8 $x_start $y_min $x_end $y_max STRIPE
        incr segments
      }
      set x_start [expr {[lindex $column 2] + $gap}]
    }
  }
}
puts "pdn: $segments M8 strap segments"

# Over the SRAMs the stacks follow the SRAM's supply stripes, not the rails,
# so some land on M8 at or just beside a strap edge, a notch the rules
# forbid. Those stacks, with the fill pads that pdngen drew on them, are
# removed; every SRAM keeps many others.
set margin [expr {round(0.15 * $dbu)}]
set removed 0
foreach net {VDD VSS} {
  set edges {}
  foreach box [strap_boxes $net M8] {
    lassign $box x_min y_min x_max y_max
    if {$y_max - $y_min >= round($m8_width * $dbu)} {
      lappend edges [list $x_min $x_max $y_min] [list $x_min $x_max $y_max]
    }
  }
  set doomed {}
  set stacks {}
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
      lappend stacks $place $box
      if {$bottom ne "M8" && $top ne "M8"} {
        continue
      }
      foreach edge $edges {
        lassign $edge x_min x_max y
        if {[$box xCenter] > $x_min && [$box xCenter] < $x_max
            && [$box yMin] < $y + $margin && [$box yMax] > $y - $margin} {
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
  incr removed [dict size $doomed]
}
puts "pdn: $removed stacks removed at M8 strap edges"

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
