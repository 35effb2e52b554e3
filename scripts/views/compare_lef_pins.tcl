# ============================================================================
# compare_lef_pins.tcl  --  pins of two abstracts, shape and order
# ============================================================================
# tclsh compare_lef_pins.tcl RELEASED.lef NEW.lef
lassign $argv released_file new_file

# pin name -> layer and rectangles, and the die size
proc read_pins {path} {
  set handle [open $path]
  set width ""
  set pins [dict create]
  set name ""
  while {[gets $handle line] >= 0} {
    if {$width eq "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
      continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set shapes {}
      continue
    }
    if {$name eq ""} {
      continue
    }
    if {$line eq "  END $name"} {
      dict set pins $name $shapes
      set name ""
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
      lappend shapes $layer
    } elseif {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      lappend shapes [list $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  if {$width eq ""} {
    error "no SIZE in $path"
  }
  return [list $width $height $pins]
}

# Edge of a pin from its first rectangle, and its place along that edge
proc edge_of {width height shapes} {
  foreach shape $shapes {
    if {[llength $shape] == 4} {
      lassign $shape x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2.0}]
      set y [expr {($y1 + $y2) / 2.0}]
      set distances [list [expr {$height - $y}] north $x [expr {$y}] south $x \
                          [expr {$x}] west $y [expr {$width - $x}] east $y]
      set best {}
      foreach {distance edge along} $distances {
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $edge $along]
        }
      }
      return [lrange $best 1 2]
    }
  }
  return {none 0}
}

lassign [read_pins $released_file] released_width released_height released
lassign [read_pins $new_file] width height new
set size(released,width) $released_width
set size(released,height) $released_height
set size(new,width) $width
set size(new,height) $height
set failures 0
proc verdict {ok text} {
  puts [format "%-6s%s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Pins, outline, shapes and order
# ----------------------------------------------------------------------------
set missing {}
foreach name [dict keys $released] {
  if {![dict exists $new $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $new] {
  if {![dict exists $released $name]} {
    lappend extra $name
  }
}
verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
  "pins: [dict size $released] released, [dict size $new] new, missing: [llength $missing] [lrange $missing 0 9], added: [llength $extra] [lrange $extra 0 9]"
verdict [expr {$width == $released_width && $height == $released_height}] \
  "outline $width x $height um, released $released_width x $released_height um"

set moved {}
dict for {name shapes} $released {
  if {[dict exists $new $name] && [dict get $new $name] ne $shapes} {
    lappend moved $name
  }
}
verdict [expr {[llength $moved] == 0}] "shapes: [llength $moved] pins differ [lrange $moved 0 9]"

foreach edge {north west south east} {
  foreach side {released new} {
    set places {}
    dict for {name shapes} [set $side] {
      lassign [edge_of $size($side,width) $size($side,height) $shapes] pin_edge along
      if {$pin_edge eq $edge} {
        lappend places [list $along $name]
      }
    }
    set order($side) {}
    foreach place [lsort -real -index 0 $places] {
      lappend order($side) [lindex $place 1]
    }
  }
  set first ""
  for {set index 0} {$index < max([llength $order(released)], [llength $order(new)])} {incr index} {
    if {[lindex $order(released) $index] ne [lindex $order(new) $index]} {
      set first "first at place $index: [lindex $order(released) $index] released, [lindex $order(new) $index] new"
      break
    }
  }
  verdict [expr {$first eq ""}] "order on the $edge edge, [llength $order(new)] pins $first"
}

puts [expr {$failures ? "LEF COMPARE FAIL" : "LEF COMPARE PASS"}]
exit [expr {$failures ? 1 : 0}]
