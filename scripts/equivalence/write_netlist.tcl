# ============================================================================
# write_netlist.tcl  --  logical netlist of a layout database
# ============================================================================
# Taps, fill and decaps have no function and no timing view, so they are
# left out of the netlist. Spare cells stay in and are proved with the rest.
source [file join [file dirname [info script]] .. .. flow vallenar_lsu setup.tcl]

read_db $::env(EQUIVALENCE_DB)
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
    if {$copy_source ne $gate_source || $copy_inversions != $gate_inversions} {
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
