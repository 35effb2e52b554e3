# ============================================================================
# vallenar_lsu_common.sdc  --  constraints shared by both modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10.0 [concat [all_inputs] [all_outputs]]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so it carries twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# load pipes 0 and 1, store pipe
set pipe_inputs  [get_ports -filter "direction == input"  {lp0_* lp1_* sp_*}]
set pipe_outputs [get_ports -filter "direction == output" {lp0_* lp1_* sp_*}]
set_input_delay  {*}$core -max 330.0 $pipe_inputs
set_input_delay  {*}$core -min 0.0   $pipe_inputs
set_output_delay {*}$core -max 300.0 $pipe_outputs
set_output_delay {*}$core -min 0.0   $pipe_outputs

# L2 request, back-invalidate, fill and write-back
set link_inputs  [get_ports -filter "direction == input"  {l2_*}]
set link_outputs [get_ports -filter "direction == output" {l2_*}]
set_input_delay  {*}$core -max 450.0 $link_inputs
set_input_delay  {*}$core -min 0.0   $link_inputs
set_output_delay {*}$core -max 450.0 $link_outputs
set_output_delay {*}$core -min 0.0   $link_outputs

# scan chains 0 to 14
set chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend chains $chain
}
set core_scan_inputs  [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
set core_scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core -max $scan_input_delay  $core_scan_inputs
set_input_delay  {*}$core -min 0.0                $core_scan_inputs
set_output_delay {*}$core -max $scan_output_delay $core_scan_outputs
set_output_delay {*}$core -min 0.0                $core_scan_outputs

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------
set ring [at_mean_arrival ring_clk]

# register ring
set_input_delay  {*}$ring -max 4000.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0.0    [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0    [get_ports ring_out_*]

# scan chain 15
set_input_delay  {*}$ring -max $scan_input_delay  [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0.0                [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max $scan_output_delay [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0.0                [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets enter through three-stage synchronizers. A release must reach
# every first stage within one core cycle less the uncertainty.
set_max_delay 800.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# A reset release has no hold relation to any clock edge.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# clk and ring_clk are asynchronous. Every crossing is a synchronized handshake
# whose data stay stable for three destination cycles, so the data skew is
# bounded to one core cycle less the uncertainty.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]

# The same bound from the ring side.
set_max_delay 800.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous edges have no hold relation.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]

# The same from the ring side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
