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
set strap_pitch  12.96
set strap_offset 3.24
set m9_width     1.0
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
# the other net, whose stacks go down to the rails there, and joins every
# M9 strap of its own net.
set m8_width 1.6
set m8_gap   0.2
set die      [$block getDieArea]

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

set via [odb::dbVia_create $block via_m8_m9_mesh]
set params [$via getViaParams]
$params setBottomLayer [$tech findLayer M8]
$params setCutLayer    [$tech findLayer V8]
$params setTopLayer    [$tech findLayer M9]
$params setXCutSize    40
$params setYCutSize    40
$params setXCutSpacing 74
$params setYCutSpacing 74
$params setNumCutCols  [expr {int(($m9_width - 0.08) / 0.114)}]
$params setNumCutRows  [expr {int(($m8_width - 0.08) / 0.114)}]
$params setYTopEnclosure 20
$via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
$via setViaParams $params

set m8 [$tech findLayer M8]
set gap [expr {round($m8_gap * $dbu)}]
set segments 0
foreach {net other shift} {VDD VSS 0 VSS VDD 0.5} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set own_columns   [strap_boxes $net M9]
  set other_columns [strap_boxes $other M9]
  for {set y [expr {$strap_offset + $shift * $strap_pitch}]} \
      {$y + $m8_width < [$die yMax] / double($dbu)} {set y [expr {$y + $strap_pitch}]} {
    set y_min [expr {round($y * $dbu)}]
    set y_max [expr {round(($y + $m8_width) * $dbu)}]
    set x_start [$die xMin]
    foreach column [concat $other_columns [list [list [expr {[$die xMax] + $gap}] 0 0 0]]] {
      set x_end [expr {[lindex $column 0] - $gap}]
      set joined [lsearch -exact -inline -all [lmap own $own_columns {
        expr {[lindex $own 0] > $x_start && [lindex $own 2] < $x_end}
      }] 1]
      if {[llength $joined]} {
        odb::dbSBox_create $swire $m8 $x_start $y_min $x_end $y_max STRIPE
        incr segments
      }
      set x_start [expr {[lindex $column 2] + $gap}]
    }
    foreach column $own_columns {
      lassign $column x_min - x_max -
      odb::dbSBox_create $swire $via [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] STRIPE
    }
  }
}
puts "pdn: $segments M8 strap segments"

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
