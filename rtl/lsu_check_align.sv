// ============================================================================
// lsu_check_align.sv  --  bounds check, fault code and load alignment
// ============================================================================
module lsu_check_align
  import lsu_pkg::*;
#(
  parameter bit IS_STORE   = 1'b0,
  parameter int INDEX_BITS = SLOT_BITS,
  parameter int MARK_BITS  = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  cfg_check_enable,

  // Cycle 5 request
  input  logic                  c5_valid,
  input  logic                  c5_replay,
  input  logic [INDEX_BITS-1:0] c5_index,
  input  logic [7:0]            c5_id,
  input  logic [43:0]           c5_va,
  input  logic [39:0]           c5_pa,
  input  logic [39:6]           c5_sa_line,
  input  logic [1:0]            c5_size,
  input  logic                  c5_signed,
  input  logic                  c5_shadow,
  input  logic                  c5_illegal,
  input  logic [MARK_BITS-1:0]  c5_mark,
  input  logic                  c5_need_data,
  input  logic                  c5_need_meta,
  input  logic                  c5_granted,
  input  logic                  c5_data_hit,
  input  logic [2:0]            c5_data_way,
  input  logic                  c5_meta_hit,
  input  logic [1:0]            c5_meta_way,
  input  logic                  c5_replay_data_valid,
  input  logic [63:0]           c5_replay_data,
  input  logic                  c5_replay_meta_valid,
  input  logic [7:0]            c5_replay_meta,
  input  logic                  c5_replay_error,

  // Cycle 5 bank data and forwarding
  input  logic [63:0]           c5_bank_data,
  input  logic [7:0]            c5_bank_meta,
  input  logic [63:0]           forward_data,
  input  logic [7:0]            forward_mask,
  input  logic                  forward_meta_valid,
  input  logic [7:0]            forward_meta,
  input  logic                  forward_wait,

  // Line events
  input  logic                  evict_valid,
  input  logic                  evict_meta,
  input  logic [5:0]            evict_set,
  input  logic [2:0]            evict_way,

  // Load response
  output logic                  resp_valid,
  output logic [7:0]            resp_id,
  output logic [63:0]           resp_data,
  output logic [2:0]            resp_fault,

  // Outcome
  output logic                  res_done,
  output logic                  res_wait,
  output logic                  res_replay,
  output logic [INDEX_BITS-1:0] res_index,
  output logic                  res_data_miss,
  output logic                  res_meta_miss,
  output logic [7:0]            res_id,
  output logic [43:0]           res_va,
  output logic [39:0]           res_pa,
  output logic [39:6]           res_sa_line,
  output logic [1:0]            res_size,
  output logic                  res_signed,
  output logic [MARK_BITS-1:0]  res_mark,
  output logic                  res_data_valid,
  output logic [63:0]           res_data,
  output logic                  res_meta_valid,
  output logic [7:0]            res_meta,

  // Store check outcome
  output logic                  res_check,
  output logic                  res_pass,
  output logic                  res_drop,
  output logic                  res_data_hit,
  output logic [2:0]            res_data_way,
  output logic                  res_meta_hit,
  output logic [1:0]            res_meta_way,
  output logic [4:0]            res_fault_count,

  // Status
  output logic                  res_first_pass,
  output logic                  busy
);

endmodule
