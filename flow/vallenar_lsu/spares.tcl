# ============================================================================
# spares.tcl  --  spare-cell groups over the standard-cell rows
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Group content
# ----------------------------------------------------------------------------
# The tie cell stands in the middle of its group, so that no tie wire is
# longer than half the group.
set roles {}
set masters {}
foreach {role name} $flow(spare_cells) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name for $role"
  }
  lappend roles $role
  lappend masters $master
}
lassign $flow(tie_low) tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set middle [expr {[llength $roles] / 2}]
set roles   [linsert $roles $middle tie]
set masters [linsert $masters $middle $tie_master]
set group_width 0
foreach master $masters {
  incr group_width [$master getWidth]
}

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------
# Rows are cut around the macros and their halos, so the rows are the
# standard-cell area. Groups keep clear of the fixed cells in them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend pieces [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The legalizer keeps the flip-flop off the grid's upright M2 and M3
# shapes (the rail jumpers) and flags it there (DPL-0010), so the whole
# group keeps off them, rounded out to whole sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getDX] >= [$shape getDY]
          || [[$shape getTechLayer] getRoutingLevel] ni {2 3}} {
        continue
      }
      set left  [expr {([$shape xMin] / $site_width) * $site_width}]
      set right [expr {(([$shape xMax] + $site_width - 1) / $site_width) * $site_width}]
      for {set y [expr {([$shape yMin] / $row_height) * $row_height}]} {$y < [$shape yMax]} {incr y $row_height} {
        dict lappend taken $y [list $left $right]
      }
    }
  }
}

# Nearest free stretch of the group's width to a point, by Manhattan
# distance from the group's centre, as {distance x y orient}.
proc spare_spot {x y} {
  set best {}
  foreach piece $::pieces {
    lassign $piece x_min x_max y_min orient site
    set dy [expr {abs($y_min + $::row_height / 2 - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    set blocked [expr {[dict exists $::taken $y_min] ? [lsort -integer -index 0 [dict get $::taken $y_min]] : {}}]
    set from $x_min
    foreach stretch [concat $blocked [list [list $x_max $x_max]]] {
      lassign $stretch stop next
      set stop [expr {min($stop, $x_max)}]
      set first [expr {$x_min + (($from - $x_min + $site - 1) / $site) * $site}]
      set last  [expr {$x_min + (($stop - $::group_width - $x_min) / $site) * $site}]
      if {$first <= $last} {
        set left [expr {$x_min + ((min(max($x - $::group_width / 2, $first), $last) - $x_min) / $site) * $site}]
        set distance [expr {abs($left + $::group_width / 2 - $x) + $dy}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $left $y_min $orient]
        }
      }
      set from [expr {max($from, $next)}]
    }
  }
  if {![llength $best]} {
    error "spares: no free row stretch of [expr {$::group_width / double($::dbu)}] um"
  }
  return $best
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------
# Distances are Manhattan, as an ECO wire runs. Groups stand on a
# checkerboard: rows of groups one step apart, groups two steps apart
# within a row, and every other row shifted by one step. In a cell of the
# lattice with sides sx and sy, two opposite corners hold groups, and the
# farthest point from both lies (sx + sy) / 2 away. The die's sides are cut
# into whole steps of at most the pitch, so the lattice ends on the edges.
# The 462.24 x 231.12 um outline takes 12 steps across and 6 up, 38.52 um
# each way, so no point of an open die lies more than 38.52 um from a group.
# That leaves 1.48 um of the 40 um reach for lattice points that move off a
# macro or a jumper to the nearest free row stretch. One that lands within
# half a step of a group already placed is dropped.
set die [$block getDieArea]
set pitch [expr {double($flow(spare_pitch)) * $dbu}]
set columns [expr {int(ceil([$die dx] / $pitch))}]
set lattice_rows [expr {int(ceil([$die dy] / $pitch))}]
set step_x [expr {[$die dx] / double($columns)}]
set step_y [expr {[$die dy] / double($lattice_rows)}]
set centres {}
set places {}
for {set j 0} {$j <= $lattice_rows} {incr j} {
  for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
    set x [expr {[$die xMin] + round($i * $step_x)}]
    set y [expr {[$die yMin] + round($j * $step_y)}]
    lassign [spare_spot $x $y] distance left bottom orient
    set centre [list [expr {$left + $group_width / 2}] [expr {$bottom + $row_height / 2}]]
    set near 0
    foreach other $centres {
      if {abs([lindex $other 0] - [lindex $centre 0]) + abs([lindex $other 1] - [lindex $centre 1]) < $step_x / 2} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    lappend centres $centre
    lappend places [list $left $bottom $orient]
    dict lappend taken $bottom [list $left [expr {$left + $group_width}]]
  }
}
set lattice_groups [llength $places]

# Points of the standard-cell area, every fourth row and every micrometre
# along it, with both ends of every row piece.
set samples {}
set step [expr {round($dbu)}]
foreach piece [lsort -integer -index 2 $pieces] {
  lassign $piece x_min x_max y_min
  set y [expr {$y_min + $row_height / 2}]
  if {($y_min / $row_height) % 4} {
    lappend samples [list $x_min $y] [list $x_max $y]
    continue
  }
  for {set x $x_min} {$x < $x_max} {incr x $step} {
    lappend samples [list $x $y]
  }
  lappend samples [list $x_max $y]
}

proc spare_nearest {samples centres} {
  set result {}
  foreach sample $samples {
    lassign $sample x y
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    lappend result $nearest
  }
  return $result
}

# Where snapped lattice points leave a point beyond the reach, a group is
# added at the farthest point, up to a set number.
set reach [expr {$flow(spare_reach) * $dbu}]
set nearest [spare_nearest $samples $centres]
for {set added 0} {1} {incr added} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $reach || $added >= $flow(spare_fill_groups)} {
    break
  }
  lassign [lindex $samples [lsearch -exact -real $nearest $worst]] x y
  lassign [spare_spot $x $y] distance left bottom orient
  set centre [list [expr {$left + $group_width / 2}] [expr {$bottom + $row_height / 2}]]
  lappend centres $centre
  lappend places [list $left $bottom $orient]
  dict lappend taken $bottom [list $left [expr {$left + $group_width}]]
  set nearest [lmap old $nearest new [spare_nearest $samples [list $centre]] {expr {min($old, $new)}}]
}
set worst_index [lsearch -exact -real $nearest $worst]
lassign [lindex $samples $worst_index] worst_x worst_y
puts [format "spares: %d groups, %d on the lattice of %.2f x %.2f um steps and %d added, worst distance %.1f um at (%.1f, %.1f), reach %.1f um" \
  [llength $places] $lattice_groups [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $added [expr {$worst / $dbu}] \
  [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}] $flow(spare_reach)]
if {$worst > $reach} {
  error "spares: a point of the standard-cell area lies [format %.1f [expr {$worst / $dbu}]] um from the nearest group"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Every input is tied low through the group's tie cell and every output
# stays open. The flip-flop's clock pin joins the clk net ahead of the tree,
# so that the tree builder takes it as a leaf.
set clock_net [[$block findBTerm clk] getNet]
for {set depth 0} {$depth < 4} {incr depth} {
  set loads [lmap iterm [$clock_net getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength [lsearch -all -regexp [lmap inst $loads {[$inst getMaster] getName}] {^(SDF|DFF)}]]} {
    break
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    error "spares: clk reaches no flip-flop through [$clock_net getName]"
  }
  set clock_net [[[lindex $loads 0] findITerm Y] getNet]
}

set group 0
set counts [dict create]
set report [open [file join $flow(build) place spares.rpt] w]
puts $report [format "%-10s %10s %10s" group x_um y_um]
foreach place $places {
  lassign $place x y orient
  set tie_net [odb::dbNet_create $block spare_${group}_tie_low]
  foreach role $roles master $masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    dict incr counts [$master getName]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$role eq "tie" && [$mterm getName] eq $tie_pin} {
        $iterm connect $tie_net
      } elseif {$role eq "flop" && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
  puts $report [format "%-10s %10.3f %10.3f" spare_$group \
    [expr {([lindex $place 0] + $group_width / 2.0) / $dbu}] [expr {($y + $row_height / 2.0) / $dbu}]]
  incr group
}

# Repair must neither size, buffer nor remove a spare. The flip-flops stay
# free, since the tree builder refuses to connect a cell held so.
set held [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]
        ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $held]
set_dont_touch [get_nets spare_*]

set total [tcl::mathop::+ {*}[dict values $counts]]
puts $report ""
dict for {name count} $counts {
  puts $report [format "%-24s %6d" $name $count]
}
puts $report [format "%-24s %6d" total $total]
puts $report [format "worst distance %.1f um, reach %.1f um" [expr {$worst / $dbu}] $flow(spare_reach)]
close $report
puts "spares: $total cells in [llength $places] groups, flip-flops on [$clock_net getName]\
  ([join [lmap {name count} $counts {format "%s %d" $name $count}] {, }])"
