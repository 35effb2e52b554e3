# ============================================================================
# scan.tcl  --  scan flip-flop swap and chain stitching
# ============================================================================
# The platform's scan commands fail on this kit, so the swap and the chains
# are made by editing the database. The plain DFFHQN and its SDFH twin differ
# in their pins, so an instance is recreated under its own name rather than
# given a new master.

# Synchronizer first stages, by the register names of lsu_sync instances
set scan(first_stage_pattern) {*sync.stage\[0\]*}

# Scan enable tree: loads per leaf buffer, and per buffer above the leaves
set scan(leaf_fanout)   24
set scan(branch_fanout) 16

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# The clock port that reaches a clock net, through buffers, inverters and
# clock gates.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Items {object x y} in a serpentine through horizontal bands of equal count,
# west to east in even bands and back in odd ones.
proc scan_serpentine {items bands} {
  set items [lsort -real -index 2 $items]
  set count [llength $items]
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {($band * $count) / $bands}]
    set last  [expr {(($band + 1) * $count) / $bands - 1}]
    set row [lsort -real -index 1 [lrange $items $first $last]]
    if {$band % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# The net past any buffers that drive nothing else.
proc scan_follow_buffers {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set iterm } else { continue }
    }]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_new_buffer {name master x y input_net output_net} {
  set inst [odb::dbInst_create $::scan(block) $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# One level of the scan enable tree: sinks {iterm x y} in groups of at most
# fanout, each group behind a buffer at its centre. Returns the new buffers'
# inputs.
proc scan_buffer_level {sinks fanout master level} {
  set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
  set bands [expr {max(1, int(sqrt($groups)))}]
  set sinks [scan_serpentine $sinks $bands]
  set inputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $fanout}] [expr {($group + 1) * $fanout - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set name "scan_enable_${level}_$group"
    set net [odb::dbNet_create $::scan(block) $name]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [scan_new_buffer "${name}_buffer" $master $x $y $::scan(enable_net) $net]
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        error "scan: $master_name of [$inst getName] has no scan twin"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  puts "scan: $swapped flip-flops swapped for SDFH"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc scan_stitch {} {
  set block [ord::get_db_block]
  set ::scan(block) $block
  set chains [llength [lmap bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { set bterm } else { continue }
  }]]
  set ring_chain [expr {$chains - 1}]

  # Flip-flops by clock domain. Spare flip-flops stay off the chains, with
  # their scan inputs tied.
  set roots [dict create]
  set domain [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $roots $net_name]} {
      dict set roots $net_name [scan_clock_root $clock_net]
    }
    set root [dict get $roots $net_name]
    if {![dict exists $domain $root]} {
      error "scan: [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domain $root [list $inst $x $y]
  }

  # Chains 0 to 14 take the clk flip-flops and the last the ring_clk ones.
  # Each chain runs out and back across two bands, so both ends lie west,
  # near the scan pins.
  set order [scan_serpentine [dict get $domain clk] [expr {2 * $ring_chain}]]
  set count [llength $order]
  set members {}
  for {set chain 0} {$chain < $ring_chain} {incr chain} {
    set first [expr {($chain * $count) / $ring_chain}]
    set last  [expr {(($chain + 1) * $count) / $ring_chain - 1}]
    lappend members [lmap item [lrange $order $first $last] {lindex $item 0}]
  }
  set order [scan_serpentine [dict get $domain ring_clk] 2]
  lappend members [lmap item $order {lindex $item 0}]

  # Synchronizer first stages lead their chain, so none is ever last. Names
  # keep the netlist's escapes, which are dropped before the match.
  set chain_list {}
  set first_stage_count 0
  foreach chain $members {
    set first_stages {}
    set others {}
    foreach inst $chain {
      if {[string match $::scan(first_stage_pattern) [string map {\\ ""} [$inst getName]]]} {
        incr first_stage_count
        lappend first_stages $inst
      } else {
        lappend others $inst
      }
    }
    if {[llength $others] == 0} {
      error "scan: a chain holds only synchronizer first stages"
    }
    lappend chain_list [concat $first_stages $others]
  }
  puts "scan: $first_stage_count synchronizer first stages lead their chains"

  # Links from scan_in through every flip-flop to scan_out. The chain list
  # goes beside the stage's database for the scan shift simulation.
  file mkdir [file join $::flow(build) place]
  set chain_file [open [file join $::flow(build) place scan_chains.tsv] w]
  puts $chain_file "chain\tclock\tlength\tfirst\tlast"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set insts [lindex $chain_list $chain]
    set scan_in [scan_follow_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set previous $scan_in
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # The tie that held scan_out low gives way to a buffer from the last
    # flip-flop, or to that flip-flop at the port buffer's input.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set last [lindex $insts end]
    lassign [$last getLocation] x y
    if {[string match BUF* $driver_master]} {
      set input [$driver_inst findITerm A]
      set tie_net [$input getNet]
      $input disconnect
      $input connect $previous
    } elseif {[string match TIE* $driver_master]} {
      set tie_net ""
      odb::dbInst_destroy $driver_inst
      scan_new_buffer "scan_out_buffer_$chain" [[ord::get_db] findMaster $::flow(buffer_cell)] \
        $x $y $previous $port_net
    } else {
      error "scan: scan_out\[$chain\] is driven by $driver_master"
    }
    if {$tie_net ne "" && $tie_net ne "NULL"} {
      set tie_loads [lmap iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
      }]
      if {[llength $tie_loads] == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set first_name [string map {\\ ""} [[lindex $insts 0] getName]]
    set last_name  [string map {\\ ""} [$last getName]]
    puts $chain_file [join [list $chain $clock [llength $insts] $first_name $last_name] \t]
    puts [format "scan: chain %2d  %-8s %5d flip-flops  first %s  last %s" $chain $clock \
      [llength $insts] $first_name $last_name]
  }
  close $chain_file

  # ----------------------------------------------------------------------------
  # Scan enable tree
  # ----------------------------------------------------------------------------
  # Every SE pin of the flip-flops and the clock gates is reached through a
  # tree of buffers placed at the centre of the pins they drive, so no net
  # carries thousands of loads into repair.
  set ::scan(enable_net) [scan_follow_buffers [[$block findBTerm $::flow(scan_enable)] getNet]]
  set sinks {}
  foreach iterm [$::scan(enable_net) getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  foreach chain $chain_list {
    foreach inst $chain {
      lassign [$inst getLocation] x y
      lappend sinks [list [$inst findITerm SE] $x $y]
    }
  }
  set db [ord::get_db]
  set level 0
  set sinks [scan_buffer_level $sinks $::scan(leaf_fanout) \
    [$db findMaster $::flow(buffer_cell)] $level]
  puts "scan: scan enable level $level, [llength $sinks] buffers"
  while {[llength $sinks] > $::scan(branch_fanout)} {
    incr level
    set sinks [scan_buffer_level $sinks $::scan(branch_fanout) \
      [$db findMaster $::flow(buffer_cell)] $level]
    puts "scan: scan enable level $level, [llength $sinks] buffers"
  }
}

# ----------------------------------------------------------------------------
# Restitch by clock branch
# ----------------------------------------------------------------------------
# Once the tree is built, flip-flops on one leaf net share their clock edge,
# while two leaves, above all one behind a clock gate and one on the free
# tree, can lie tens of picoseconds apart. Each chain is therefore laid out
# leaf by leaf: leaves are cut into bands by their centres, each chain runs
# out along one band and back along the next, and the flip-flops of a leaf
# stay together. Only the links between leaves can then need hold cells.
proc scan_branch_order {flops bands} {
  set groups [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    set count [llength $members]
    lappend centres [list $net [expr {$x / $count}] [expr {$y / $count}] $count]
  }

  set total [llength $flops]
  set band_list {}
  set band {}
  set taken 0
  set band_index 0
  foreach centre [lsort -real -index 2 $centres] {
    lappend band $centre
    incr taken [lindex $centre 3]
    if {$taken >= ($band_index + 1) * $total / double($bands) && $band_index < $bands - 1} {
      lappend band_list $band
      set band {}
      incr band_index
    }
  }
  lappend band_list $band
  while {[llength $band_list] < $bands} {
    lappend band_list {}
  }

  set result {}
  set index 0
  foreach band $band_list {
    set westward [expr {$index % 2}]
    set leaves [lsort -real -index 1 $band]
    set order {}
    foreach leaf [expr {$westward ? [lreverse $leaves] : $leaves}] {
      set members [lsort -real -index 1 [dict get $groups [lindex $leaf 0]]]
      lappend order {*}[expr {$westward ? [lreverse $members] : $members}]
    }
    lappend result [lmap item $order {lindex $item 0}]
    incr index
  }
  return $result
}

# A scan link net that lost its last load, and the buffers that fed only it,
# are removed.
proc scan_remove_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::scan(removed_buffers)
    set net $input
  }
}

proc scan_restitch_by_branch {stage} {
  set block [ord::get_db_block]
  set chains [llength [lmap bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { set bterm } else { continue }
  }]]
  set ring_chain [expr {$chains - 1}]

  # Chain ends before any link is cut
  set scan_in_nets {}
  set scan_out_buffers {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend scan_in_nets [scan_follow_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is not driven by a buffer"
    }
    lappend scan_out_buffers $driver
  }

  # Flip-flops by clock domain. Spare flip-flops stay off the chains, with
  # their scan inputs tied.
  set roots [dict create]
  set domain [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name [$clock_net getName]
    if {![dict exists $roots $net_name]} {
      dict set roots $net_name [scan_clock_root $clock_net]
    }
    set root [dict get $roots $net_name]
    if {![dict exists $domain $root]} {
      error "scan: [$inst getName] is clocked from '$root', not clk or ring_clk"
    }
    lassign [$inst getLocation] x y
    dict lappend domain $root [list $inst $x $y]
  }
  puts "scan: [dict size $roots] clock leaves"

  set bands [scan_branch_order [dict get $domain clk] [expr {2 * $ring_chain}]]
  set members {}
  for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend members [concat [lindex $bands [expr {2 * $chain}]] [lindex $bands [expr {2 * $chain + 1}]]]
  }
  lappend members [concat {*}[scan_branch_order [dict get $domain ring_clk] 2]]

  # Cut every old link
  set ::scan(removed_buffers) 0
  set cut_nets [dict create]
  foreach chain $members {
    foreach inst $chain {
      set iterm [$inst findITerm SI]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set cut_nets [$net getName] $net
        $iterm disconnect
      }
    }
  }
  foreach buffer $scan_out_buffers {
    set iterm [$buffer findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set cut_nets [$net getName] $net
      $iterm disconnect
    }
  }

  # New links, synchronizer first stages leading
  set chain_file [open [file join $::flow(build) $stage scan_chains.tsv] w]
  puts $chain_file "chain\tclock\tlength\tfirst\tlast"
  set links 0
  set cross_links 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first_stages {}
    set others {}
    foreach inst [lindex $members $chain] {
      if {[string match $::scan(first_stage_pattern) [string map {\\ ""} [$inst getName]]]} {
        lappend first_stages $inst
      } else {
        lappend others $inst
      }
    }
    if {![llength $others]} {
      error "scan: chain $chain holds no flip-flop but synchronizer first stages"
    }
    set insts [concat $first_stages $others]
    set previous [lindex $scan_in_nets $chain]
    set previous_leaf ""
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf ne $previous_leaf} {
          incr cross_links
        }
      }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    [[lindex $scan_out_buffers $chain] findITerm A] connect $previous

    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set first_name [string map {\\ ""} [[lindex $insts 0] getName]]
    set last_name  [string map {\\ ""} [[lindex $insts end] getName]]
    puts $chain_file [join [list $chain $clock [llength $insts] $first_name $last_name] \t]
    puts [format "scan: chain %2d  %-8s %5d flip-flops  first %s  last %s" $chain $clock \
      [llength $insts] $first_name $last_name]
  }
  close $chain_file

  dict for {name net} $cut_nets {
    if {[$block findNet $name] ne "NULL"} {
      scan_remove_unloaded $net
    }
  }
  puts "scan: $links links, $cross_links between clock leaves,\
    $::scan(removed_buffers) buffers of old links removed"
}
