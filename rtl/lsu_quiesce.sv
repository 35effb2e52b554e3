// ============================================================================
// lsu_quiesce.sv  --  pipe readiness and configuration commit sequence
// ============================================================================
module lsu_quiesce (
  input  logic              clk,
  input  logic              reset,

  // Configuration handshake
  input  logic              cfg_ready,
  input  logic              cfg_change_request,
  input  logic              cfg_change_invalidate_meta,
  input  logic              cfg_change_invalidate_data,
  output logic              cfg_change_apply,

  // Activity
  input  logic              pipes_busy,
  input  logic              sq_empty,
  input  logic              mb_idle,
  input  logic [1:0][5:0]   load_first_pass,
  input  logic [4:0]        slot_free,
  input  logic              sq_alloc_ready,

  // Pipe acceptance
  output logic              load_accept_enable,
  output logic              store_accept_enable,

  // Flush and back-invalidates
  output logic              flush_request,
  output logic              flush_invalidate_meta,
  output logic              flush_data,
  input  logic              flush_done,
  output logic              binv_enable
);

endmodule
