// ============================================================================
// lsu_ring_node.sv  --  register ring node and register file
// ============================================================================
module lsu_ring_node (
  input  logic                 ring_clk,
  input  logic                 reset,

  // Ring
  input  logic                 ring_in_valid,
  input  logic                 ring_in_write,
  input  logic [11:0]          ring_in_addr,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic                 ring_out_write,
  output logic [11:0]          ring_out_addr,
  output logic [31:0]          ring_out_data,

  // Staged values and commands
  output logic                 staged_check_enable,
  output logic [39:12]         staged_shadow_base,
  output logic [15:0]          staged_asid,
  output logic                 commit_request,
  output logic                 flush_request,
  output logic                 flush_data,
  output logic [4:0]           fault_clear,

  // Active values and status
  input  logic                 active_check_enable,
  input  logic [39:12]         active_shadow_base,
  input  logic [15:0]          active_asid,
  input  logic                 configured,
  input  logic                 commit_busy,
  input  logic                 flush_busy,
  input  logic [4:0][31:0]     fault_count
);

  assign ring_out_valid      = 1'b0;
  assign ring_out_write      = 1'b0;
  assign ring_out_addr       = '0;
  assign ring_out_data       = '0;
  assign staged_check_enable = 1'b1;
  assign staged_shadow_base  = '0;
  assign staged_asid         = '0;
  assign commit_request      = 1'b0;
  assign flush_request       = 1'b0;
  assign flush_data          = 1'b0;
  assign fault_clear         = '0;

endmodule
