# ============================================================================
# eco.tcl  --  refetch-failure patch on the released layout
# ============================================================================
# The patch keeps a passed store-queue entry whose refetch fill fails: where
# the released logic would mark entry i dropped, the entry stays passed and
# its request is cleared. Per entry that is
#   retry           = bus_drop & refetch & (status == passed)
#   status[1] next  = status[1] next | retry
#   status[0] next  = status[0] next & !retry
#   requested next  = requested next & !retry
# bus_drop is found at the D pin of the entry's bus_dropped register, which
# samples it with the same synchronous reset. The registers are found by
# their names, and their flip-flops hold the complement on QN.
flow_read_views
read_db $::env(FLOW_ECO_START)
flow_read_constraints 1
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
set folder [file join $flow(build) finish]
file mkdir $folder
set block [ord::get_db_block]
set depth $::env(FLOW_ECO_DEPTH)

proc eco_register {name} {
  set inst [$::block findInst "u_sq.$name"]
  if {$inst eq "NULL"} {
    error "eco: register u_sq.$name not found"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Touched nets are routed again, and new cells are placed beside the
# entry's status register.
set touched {}
set added {}

proc eco_cell {master name x y inputs} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
    lappend ::touched $net
  }
  set net [odb::dbNet_create $::block ${name}_output]
  [$cell findITerm Y] connect $net
  lappend ::touched $net
  lappend ::added $cell
  return $net
}

proc eco_move_d {inst net} {
  set pin [$inst findITerm D]
  lappend ::touched [$pin getNet]
  $pin disconnect
  $pin connect $net
}

# ----------------------------------------------------------------------------
# Timing before the patch
# ----------------------------------------------------------------------------
if {[info exists ::env(FLOW_ECO_SPEF)] && $::env(FLOW_ECO_SPEF) ne ""} {
  read_spef $::env(FLOW_ECO_SPEF)
  report_worst_slack -max > [file join $folder eco_before.rpt]
  report_worst_slack -min >> [file join $folder eco_before.rpt]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
set db [ord::get_db]
remove_fillers
global_route -start_incremental

for {set i 0} {$i < $depth} {incr i} {
  set status_high [eco_register "entry_status\\\[[expr {2 * $i + 1}]\\\]\$_SDFFE_PP0P_"]
  set status_low  [eco_register "entry_status\\\[[expr {2 * $i}]\\\]\$_SDFFE_PP0P_"]
  set requested   [eco_register "entry_requested\\\[$i\\\]\$_SDFFE_PP0P_"]
  set refetch     [eco_register "entry_refetch\\\[$i\\\]\$_SDFFE_PP0P_"]
  set dropped     [eco_register "bus_dropped\\\[$i\\\]\$_SDFF_PP0_"]

  lassign [$status_high getLocation] x y
  set prefix "eco_sq_retry_$i"
  set kept [eco_cell NOR2x1_ASAP7_75t_L ${prefix}_kept $x $y \
    [list A [eco_pin_net $refetch QN] B [eco_pin_net $status_high QN]]]
  set no_retry [eco_cell NAND3x1_ASAP7_75t_L ${prefix}_clear $x $y \
    [list A [eco_pin_net $dropped D] B [eco_pin_net $status_low QN] C $kept]]
  set retry [eco_cell INVx1_ASAP7_75t_L ${prefix}_set $x $y [list A $no_retry]]

  set high_next [eco_cell OR2x2_ASAP7_75t_L ${prefix}_status_high $x $y \
    [list A [eco_pin_net $status_high D] B $retry]]
  eco_move_d $status_high $high_next
  set low_next [eco_cell AND2x2_ASAP7_75t_L ${prefix}_status_low $x $y \
    [list A [eco_pin_net $status_low D] B $no_retry]]
  eco_move_d $status_low $low_next
  set requested_next [eco_cell AND2x2_ASAP7_75t_L ${prefix}_requested $x $y \
    [list A [eco_pin_net $requested D] B $no_retry]]
  eco_move_d $requested $requested_next
}
global_connect
puts "eco: [llength $added] cells added"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Only the new cells move: every other cell is locked while they are
# legalized, and given back its status after.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental -congestion_report_file [file join $folder eco_congestion.rpt]
detailed_route -output_drc [file join $folder eco_drc.rpt] -droute_end_iter 64
if {[check_antennas -report_file [file join $folder eco_antenna.rpt]]} {
  detailed_route -output_drc [file join $folder eco_drc_antenna.rpt] -bridge_antennas
  check_antennas -report_file [file join $folder eco_antenna_final.rpt]
}

# ----------------------------------------------------------------------------
# Repair on the routed wires
# ----------------------------------------------------------------------------
# The patch adds two gates after the fill line compare of each entry, which
# arrives late, so the few paths through it that miss are repaired on the
# extracted routes as in the route stage, and only changed nets are routed
# again.
flow_hook routed_repair
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
flow_write finish
write_verilog [file join $folder $flow(top).v]
write_verilog -include_pwr_gnd [file join $folder $flow(top)_pg.v]
write_sdc [file join $folder $flow(top).sdc]

extract_parasitics -for_timing -ext_model_file $flow(platform)/rcx_patterns.rules
write_spef [file join $folder $flow(top).spef]
flow_report finish $flow(top)
flow_report_banks finish
flow_report_port_registers [file join $folder port_registers.rpt]
