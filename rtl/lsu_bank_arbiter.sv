// ============================================================================
// lsu_bank_arbiter.sv  --  per-macro bank grants and tag maintenance window
// ============================================================================
module lsu_bank_arbiter
  import lsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Pipe requests, cycle 1 (0 lp0, 1 lp1, 2 sp)
  input  logic [2:0]                       pipe_data_request,
  input  logic [2:0][2:0]                  pipe_data_bank,
  input  logic [2:0][5:0]                  pipe_data_row,
  input  logic [2:0]                       pipe_meta_request,
  input  logic [2:0][2:0]                  pipe_meta_bank,
  input  logic [2:0][5:0]                  pipe_meta_row,
  output logic [2:0]                       pipe_granted,

  // Store drain
  input  logic                             drain_valid,
  input  logic                             drain_meta,
  input  logic [2:0]                       drain_bank,
  input  logic [5:0]                       drain_row,
  input  logic [2:0]                       drain_way,
  output logic                             drain_grant,

  // Miss buffer bank port
  input  logic                             mb_valid,
  input  logic                             mb_meta,
  input  logic                             mb_write,
  input  logic [BANKS-1:0]                 mb_mask,
  input  logic [5:0]                       mb_row,
  input  logic [2:0]                       mb_way,
  output logic                             mb_grant,

  // Macro commands, cycle 1
  output logic [DATA_MACROS-1:0]           data_enable,
  output logic [DATA_MACROS-1:0]           data_write,
  output logic [DATA_MACROS-1:0]           data_from_mb,
  output logic [DATA_MACROS-1:0][5:0]      data_row,
  output logic [BANKS-1:0]                 meta_enable,
  output logic [BANKS-1:0]                 meta_write,
  output logic [BANKS-1:0]                 meta_from_mb,
  output logic [BANKS-1:0][5:0]            meta_row,
  output logic [BANKS-1:0]                 data_read_lp0,
  output logic [BANKS-1:0]                 data_read_lp1,
  output logic [BANKS-1:0]                 data_read_mb,
  output logic [BANKS-1:0]                 meta_read_lp0,
  output logic [BANKS-1:0]                 meta_read_lp1,
  output logic [BANKS-1:0]                 meta_read_sp,
  output logic [BANKS-1:0]                 meta_read_mb,

  // Tag maintenance window
  input  logic                             tag_request,
  input  logic                             tag_request_write,
  output logic                             tag_hold,
  output logic                             tag_read,
  output logic                             tag_write,
  output logic                             tag_done
);

endmodule
