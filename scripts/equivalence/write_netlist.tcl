# ============================================================================
# write_netlist.tcl  --  logical netlist of a layout or netlist
# ============================================================================
# Taps, fill and decaps have no function and no timing view, so they are
# left out of the netlist. Spare cells stay in and are proved with the rest.
source [file join [file dirname [info script]] .. .. flow vallenar_lsu setup.tcl]

# The netlist comes from a layout database, or from a netlist file handed
# over, read with the cells' abstracts.
if {[info exists ::env(EQUIVALENCE_VERILOG)]} {
  foreach lef $::env(EQUIVALENCE_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(EQUIVALENCE_VERILOG)
  link_design vallenar_lsu
} else {
  read_db $::env(EQUIVALENCE_DB)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# The tree stage copies each clock gate once for every cluster of its
# registers. The checker pairs no register behind a copy with the
# reference, so each copy is folded back into its gate: its registers move
# to the gate's output. A copy is folded only where it is a clock gate
# whose clock, enable and test enable come from the same nets as the gate's,
# through buffers and as many inverters modulo 2, and whose clock comes from
# a clock port through buffers alone.
# Any other copy stops the netlist. The sign-off equivalence check proves the final
# netlist, copies included, equal to the synthesized one.
# The net that a net is buffered from, with the count of inverters on the
# way modulo 2: the first net up the chain of buffers, hold cells and
# inverters that a port or another cell drives.
proc buffered_from {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set inversions [expr {1 - $inversions}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inversions]
}

# Repair may rebuild the logic in front of a gate's enable, so that a copy
# and its gate are enabled from two cones of cells that differ in structure
# (an OR3 against two OR2s, say). Two nets carry the same logic if they are
# buffered from one net with the same inversion, or if their cones, cut at
# some depth of up to eight cells each and over at most 12 leaf nets, give
# the same value for every value of the leaves. A leaf is a net that a port, a register or
# a cell without a Liberty function drives. The functions are read from the
# Liberty views of the cells.
foreach liberty $::env(EQUIVALENCE_LIBERTY) {
  read_liberty $liberty
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The driver's Liberty function with its pins as Tcl expression variables,
# or "" where the driver is a leaf
proc driver_function {net} {
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set iterm [net_driver_iterm $net]
  if {$iterm eq "" || [[[$iterm getInst] getMaster] isSequential]} {
    return ""
  }
  set master [[[$iterm getInst] getMaster] getName]
  set pins [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]]
  if {![llength $pins]} {
    return ""
  }
  set function [get_property [lindex $pins 0] function]
  if {$function eq ""} {
    return ""
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$pin(&)} function
  return [string map {* && + ||} $function]
}

proc cone_leaves {net depth} {
  set function [driver_function $net]
  if {$depth == 0 || $function eq ""} {
    return [list $net]
  }
  set leaves {}
  foreach iterm [[[net_driver_iterm $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend leaves {*}[cone_leaves [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $leaves]
}

proc cone_value {net depth} {
  if {[dict exists $::leaf_values $net]} {
    return [dict get $::leaf_values $net]
  }
  set function [driver_function $net]
  foreach iterm [[[net_driver_iterm $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin([[$iterm getMTerm] getName]) [cone_value [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return [expr "($function) ? 1 : 0"]
}

proc same_logic {net_a net_b} {
  lassign [buffered_from $net_a] source_a inversions_a
  lassign [buffered_from $net_b] source_b inversions_b
  if {$source_a eq $source_b} {
    return [expr {$inversions_a == $inversions_b}]
  }
  for {set total 2} {$total <= 16} {incr total} {
    for {set depth_a 1} {$depth_a < $total} {incr depth_a} {
      set depth_b [expr {$total - $depth_a}]
      if {$depth_a > 8 || $depth_b > 8} {
        continue
      }
      set leaves [lsort -unique [concat [cone_leaves $net_a $depth_a] [cone_leaves $net_b $depth_b]]]
      if {[llength $leaves] <= 12 && [cones_agree $net_a $depth_a $net_b $depth_b $leaves]} {
        return 1
      }
    }
  }
  return 0
}

proc cones_agree {net_a depth_a net_b depth_b leaves} {
  for {set values 0} {$values < (1 << [llength $leaves])} {incr values} {
    set ::leaf_values [dict create]
    set bit 0
    foreach leaf $leaves {
      dict set ::leaf_values $leaf [expr {($values >> $bit) & 1}]
      incr bit
    }
    if {[cone_value $net_a $depth_a] != [cone_value $net_b $depth_b]} {
      return 0
    }
  }
  return 1
}

set folded 0
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_copy[0-9]+$} [$copy getName] -> gate_name]} {
    continue
  }
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || ![string match ICG* [[$copy getMaster] getName]]
      || ![string match ICG* [[$gate getMaster] getName]]} {
    error "equivalence: [$copy getName] is no copy of a clock gate $gate_name"
  }
  foreach pin {CLK ENA SE} {
    lassign [buffered_from [[$copy findITerm $pin] getNet]] copy_source copy_inversions
    lassign [buffered_from [[$gate findITerm $pin] getNet]] gate_source gate_inversions
    if {![same_logic [[$copy findITerm $pin] getNet] [[$gate findITerm $pin] getNet]]} {
      error "equivalence: [$copy getName] has its $pin from [$copy_source getName] (inverted $copy_inversions), not as $gate_name from [$gate_source getName] (inverted $gate_inversions)"
    }
  }
  lassign [buffered_from [[$copy findITerm CLK] getNet]] clock_source clock_inversions
  if {![llength [$clock_source getBTerms]] || $clock_inversions} {
    error "equivalence: [$copy getName] is not clocked from a clock port through buffers"
  }
  set copy_net [[$copy findITerm GCLK] getNet]
  set gate_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$copy_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $copy_net
  incr folded
}
puts "equivalence: $folded clock gate copies folded into their gates"

write_verilog -remove_cells [list $flow(tap_cell) {*}$flow(fill_cells)] $::env(EQUIVALENCE_NETLIST)
