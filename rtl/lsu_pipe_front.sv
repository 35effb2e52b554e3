// ============================================================================
// lsu_pipe_front.sv  --  pipe input register, decode and stage registers
// ============================================================================
module lsu_pipe_front
  import lsu_pkg::*;
#(
  parameter bit IS_STORE   = 1'b0,
  parameter int INDEX_BITS = SLOT_BITS,
  parameter int MARK_BITS  = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Pins
  input  logic                  pin_valid,
  input  logic [7:0]            pin_id,
  input  logic [47:0]           pin_va,
  input  logic [39:0]           pin_pa,
  input  logic [1:0]            pin_size,
  input  logic                  pin_signed,
  input  logic [1:0]            pin_op,
  input  logic [63:0]           pin_data,
  output logic                  pin_ready,

  // Acceptance
  input  logic                  accept_enable,
  input  logic                  tag_hold,

  // Replay
  input  logic                  replay_valid,
  input  logic [INDEX_BITS-1:0] replay_index,
  input  logic [7:0]            replay_id,
  input  logic [43:0]           replay_va,
  input  logic [39:0]           replay_pa,
  input  logic [1:0]            replay_size,
  input  logic                  replay_signed,
  input  logic                  replay_shadow,
  input  logic [MARK_BITS-1:0]  replay_mark,
  input  logic                  replay_data_valid,
  input  logic [63:0]           replay_data,
  input  logic                  replay_meta_valid,
  input  logic [7:0]            replay_meta,
  input  logic                  replay_error,
  output logic                  replay_accept,

  // Configuration
  input  logic                  cfg_check_enable,
  input  logic [39:12]          cfg_shadow_base,
  input  logic [15:0]           cfg_asid,
  input  logic [MARK_BITS-1:0]  sq_tail,

  // Cycle 1
  output logic                  c1_data_request,
  output logic [2:0]            c1_data_bank,
  output logic [5:0]            c1_data_row,
  output logic                  c1_meta_request,
  output logic [2:0]            c1_meta_bank,
  output logic [5:0]            c1_meta_row,
  input  logic                  c1_granted,
  output logic                  c1_data_lookup,
  output logic [27:0]           c1_data_tag,
  output logic                  c1_meta_lookup,
  output logic [43:0]           c1_meta_tag,
  output logic                  c1_query_valid,
  output logic                  c1_alloc_valid,
  output logic                  c1_shadow,
  output logic [MARK_BITS-1:0]  c1_mark,
  output logic [43:0]           c1_va,
  output logic [39:0]           c1_pa,
  output logic [39:6]           c1_sa_line,
  output logic [1:0]            c1_size,
  output logic [63:0]           c1_data,

  // Cycle 3
  input  logic                  c3_data_hit,
  input  logic [2:0]            c3_data_way,
  input  logic                  c3_meta_hit,
  input  logic [1:0]            c3_meta_way,
  output logic [2:0]            c3_meta_byte,

  // Line events
  input  logic                  evict_valid,
  input  logic                  evict_meta,
  input  logic [5:0]            evict_set,
  input  logic [2:0]            evict_way,

  // Cycle 4
  output logic                  c4_active,
  output logic [2:0]            c4_data_bank,
  output logic [2:0]            c4_meta_bank,

  // Cycle 5
  output logic                  c5_valid,
  output logic                  c5_replay,
  output logic [INDEX_BITS-1:0] c5_index,
  output logic [7:0]            c5_id,
  output logic [43:0]           c5_va,
  output logic [39:0]           c5_pa,
  output logic [39:6]           c5_sa_line,
  output logic [1:0]            c5_size,
  output logic                  c5_signed,
  output logic                  c5_shadow,
  output logic                  c5_illegal,
  output logic [MARK_BITS-1:0]  c5_mark,
  output logic                  c5_need_data,
  output logic                  c5_need_meta,
  output logic                  c5_granted,
  output logic                  c5_data_hit,
  output logic [2:0]            c5_data_way,
  output logic                  c5_meta_hit,
  output logic [1:0]            c5_meta_way,
  output logic                  c5_replay_data_valid,
  output logic [63:0]           c5_replay_data,
  output logic                  c5_replay_meta_valid,
  output logic [7:0]            c5_replay_meta,
  output logic                  c5_replay_error,

  // Status
  output logic [4:0]            first_pass,
  output logic                  busy
);

endmodule
