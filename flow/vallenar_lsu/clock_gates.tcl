# ============================================================================
# clock_gates.tcl  --  clock gate copies at the register clusters
# ============================================================================
# A gate of the RTL drives up to 256 registers spread over a unit. Left as
# one cell, it sits at the tree's middle levels and roots a branch of its
# own, two stages deeper than a free register, and the tree is balanced to
# the deepest gated branch. Each gate is therefore copied once for every
# cluster of its registers, and each copy placed at its cluster's centre, so
# that a copy takes the place of a leaf buffer. Copies share the enable and
# test enable of their gate, so every register sees the same gated clock.

# Splits a list of {iterm x y} along its longer side, at the median, until
# each part has at most the given count and span.
proc gate_clusters {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [gate_clusters [lrange $sorted $half end] $size $span]]
}

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

# Register clock pins only: a gate that drives an SRAM, another gate or a
# buffer is left as it is.
proc gate_drives_registers_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc clock_gate_copies {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::flow(gate_copy_cell)]
  set span   [expr {round($::flow(gate_cluster_span) * $dbu)}]
  set gates  0
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL" || ![gate_drives_registers_only $output]} {
      continue
    }
    incr gates
    set clusters [gate_clusters [gate_sinks $output] $::flow(gate_cluster_size) $span]
    set nets [dict create]
    foreach pin {CLK ENA SE} {
      dict set nets $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach cluster $clusters {
      set xs [lmap sink $cluster {lindex $sink 1}]
      set ys [lmap sink $cluster {lindex $sink 2}]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {$index == 0} {
        set cell $gate
        $cell swapMaster $master
      } else {
        set name "[$gate getName]_copy$index"
        set cell [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
          [$cell findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "${name}_gclk"]
        [$cell findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr index
    }
  }
  puts "cts: $gates clock gates driving registers, $copies copies added"
}
