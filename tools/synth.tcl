# ============================================================================
# synth.tcl  --  gatesyn synthesis of vallenar_lsu at the slow corner
# ============================================================================
# output folder, store-queue depth, 1 to keep the units apart, RTL files
lassign $argv out_dir sq_depth units
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first: it sets the units and is the flavour of every flip-flop.
# The macro's Liberty comes last, since it is in ns and pF.
foreach flavour {LVT RVT SLVT} {
  foreach {group release} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_${release}.lib*]
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_lef -tech    $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/fakeram7_64x256.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every flip-flop must be a rising-edge DFFHQN, the one plain flop that the
# layout flow can swap for its scan twin SDFH. Flops and latches without a
# scan twin, the scan flops themselves and all but LVT flops are barred.
# Clock gates are instantiated through their wrapper, never inferred.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}

# SLVT is limited to 28% of cells: its leakage is priced well above the
# default so that the faster twin is taken only on late paths.
set_layout_estimate -figures {leak_price 0.25}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top vallenar_lsu -parameter SQ_DEPTH=$sq_depth {*}$rtl_files

# Registers stay as written and hold the RTL's own polarity, for the
# register-by-register checks of sign-off and equivalence.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every SRAM stays even while no logic reads it, so the floorplan always
# finds all 30; an unread one is then seen in the layout, not lost here.
set_design_rules -keep_macros

if {$units} {
  set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff constraints/vallenar_lsu_func.sdc

# Clock gates with a constant enable would otherwise be swept.
set_dont_touch [get_cells -hierarchical *u_icg*]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $out_dir
if {$units} {
  synthesize
  report_cell_usage > $out_dir/units_stat.txt
  report_results    > $out_dir/units_results.txt
  write_netlist -flat -paths $out_dir/units.v
  exit 0
}

synthesize -stages $out_dir/stages
report_results             > $out_dir/synth_results.txt
report_cell_usage -flat    > $out_dir/synth_stat.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/vallenar_lsu.registers.tsv
write_netlist $out_dir/vallenar_lsu.v
