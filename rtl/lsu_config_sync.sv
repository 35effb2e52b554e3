// ============================================================================
// lsu_config_sync.sv  --  configuration and counter crossing between clocks
// ============================================================================
module lsu_config_sync #(
  parameter int COUNTER_WIDTH = 32
) (
  // Core clock side
  input  logic                         clk,
  input  logic                         clk_core_reset,
  input  logic                         clk_ring_reset,
  output logic                         cfg_ready,
  output logic                         cfg_check_enable,
  output logic [39:12]                 cfg_shadow_base,
  output logic [15:0]                  cfg_asid,
  output logic                         cfg_change_request,
  output logic                         cfg_change_invalidate_meta,
  output logic                         cfg_change_invalidate_data,
  input  logic                         cfg_change_apply,
  input  logic [4:0]                   fault_count_inc,

  // Ring clock side
  input  logic                         ring_clk,
  input  logic                         ring_clk_core_reset,
  input  logic                         ring_clk_ring_reset,
  input  logic                         staged_check_enable,
  input  logic [39:12]                 staged_shadow_base,
  input  logic [15:0]                  staged_asid,
  input  logic                         commit_request,
  input  logic                         flush_request,
  input  logic                         flush_data,
  input  logic [4:0]                   fault_clear,
  output logic                         active_check_enable,
  output logic [39:12]                 active_shadow_base,
  output logic [15:0]                  active_asid,
  output logic                         configured,
  output logic                         commit_busy,
  output logic                         flush_busy,
  output logic [4:0][COUNTER_WIDTH-1:0] fault_count
);

  assign cfg_ready                  = 1'b0;
  assign cfg_check_enable           = 1'b1;
  assign cfg_shadow_base            = '0;
  assign cfg_asid                   = '0;
  assign cfg_change_request         = 1'b0;
  assign cfg_change_invalidate_meta = 1'b0;
  assign cfg_change_invalidate_data = 1'b0;
  assign active_check_enable        = 1'b1;
  assign active_shadow_base         = '0;
  assign active_asid                = '0;
  assign configured                 = 1'b0;
  assign commit_busy                = 1'b0;
  assign flush_busy                 = 1'b0;
  assign fault_count                = '0;

endmodule
