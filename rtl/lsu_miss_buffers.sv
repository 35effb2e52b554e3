// ============================================================================
// lsu_miss_buffers.sv  --  miss buffers, waiting slots and L2 link
// ============================================================================
module lsu_miss_buffers
  import lsu_pkg::*;
#(
  parameter int MARK_BITS = 6
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Active configuration
  input  logic                                 cfg_check_enable,
  input  logic [39:12]                         cfg_shadow_base,
  input  logic [15:0]                          cfg_asid,

  // Load outcomes, load-pipe cycle 6
  input  logic [1:0]                           load_done_valid,
  input  logic [1:0]                           load_wait_valid,
  input  logic [1:0]                           load_replay,
  input  logic [1:0][SLOT_BITS-1:0]            load_slot,
  input  logic [1:0]                           load_data_miss,
  input  logic [1:0]                           load_meta_miss,
  input  logic [1:0][7:0]                      load_id,
  input  logic [1:0][43:0]                     load_va,
  input  logic [1:0][39:0]                     load_pa,
  input  logic [1:0][39:6]                     load_sa_line,
  input  logic [1:0][1:0]                      load_size,
  input  logic [1:0]                           load_signed,
  input  logic [1:0][MARK_BITS-1:0]            load_mark,
  input  logic [1:0]                           load_data_valid,
  input  logic [1:0][63:0]                     load_data,
  input  logic [1:0]                           load_meta_valid,
  input  logic [1:0][7:0]                      load_meta,

  // Replays into the load pipes, cycle 0
  output logic [1:0]                           replay_valid,
  output logic [1:0][SLOT_BITS-1:0]            replay_slot,
  output logic [1:0][7:0]                      replay_id,
  output logic [1:0][43:0]                     replay_va,
  output logic [1:0][39:0]                     replay_pa,
  output logic [1:0][1:0]                      replay_size,
  output logic [1:0]                           replay_signed,
  output logic [1:0][MARK_BITS-1:0]            replay_mark,
  output logic [1:0]                           replay_data_valid,
  output logic [1:0][63:0]                     replay_data,
  output logic [1:0]                           replay_meta_valid,
  output logic [1:0][7:0]                      replay_meta,
  output logic [1:0]                           replay_error,
  input  logic [1:0]                           replay_accept,
  output logic [4:0]                           slot_free,

  // Waiting loads seen by the store queue
  output logic [WAIT_SLOTS-1:0]                slot_valid,
  output logic [WAIT_SLOTS-1:0][MARK_BITS-1:0] slot_mark,
  output logic [WAIT_SLOTS-1:0][39:3]          slot_word,
  output logic [WAIT_SLOTS-1:0][7:0]           slot_mask,
  output logic [WAIT_SLOTS-1:0][43:4]          slot_granule,

  // Store-queue misses
  input  logic                                 sq_miss_valid,
  input  logic                                 sq_miss_meta,
  input  logic [33:0]                          sq_miss_line,
  input  logic [39:6]                          sq_miss_sa_line,
  input  logic                                 sq_miss_head,
  output logic                                 sq_miss_accept,

  // Drains on their way to the banks
  input  logic                                 drain_valid,
  input  logic                                 drain_grant,
  input  logic                                 drain_meta,
  input  logic [5:0]                           drain_row,
  input  logic [2:0]                           drain_way,
  input  logic [36:0]                          drain_word,
  input  logic [63:0]                          drain_data,
  input  logic [7:0]                           drain_mask,

  // Bank port
  output logic                                 bank_valid,
  output logic                                 bank_meta,
  output logic                                 bank_write,
  output logic [7:0]                           bank_mask,
  output logic [5:0]                           bank_row,
  output logic [2:0]                           bank_way,
  output logic [7:0][63:0]                     bank_data,
  input  logic                                 bank_grant,
  input  logic                                 bank_read_valid,
  input  logic [7:0][63:0]                     bank_read_data,

  // Tag port
  output logic                                 tag_valid,
  output logic                                 tag_data,
  output logic                                 tag_meta,
  output logic                                 tag_write,
  output logic [5:0]                           tag_set,
  output logic [2:0]                           tag_data_way,
  output logic [1:0]                           tag_meta_way,
  output logic [27:0]                          tag_data_tag,
  output logic [43:0]                          tag_meta_tag,
  input  logic                                 tag_done,
  input  logic [255:0]                         tag_data_row,
  input  logic [255:0]                         tag_meta_row,

  // Line state
  output logic [SETS-1:0][DATA_WAYS-1:0]       data_valid,
  output logic [SETS-1:0][META_WAYS-1:0]       meta_valid,
  output logic                                 evict_valid,
  output logic                                 evict_meta,
  output logic [5:0]                           evict_set,
  output logic [2:0]                           evict_way,
  output logic                                 fill_done_valid,
  output logic                                 fill_done_meta,
  output logic [33:0]                          fill_done_line,
  output logic [2:0]                           fill_done_way,
  output logic                                 fill_done_error,

  // Quiesce and flush
  input  logic                                 flush_request,
  input  logic                                 flush_invalidate_meta,
  input  logic                                 flush_data,
  output logic                                 flush_done,
  output logic                                 idle,
  input  logic                                 binv_enable,

  // L2 request
  output logic                                 l2_req_valid,
  output logic [2:0]                           l2_req_id,
  output logic [39:6]                          l2_req_addr,
  input  logic                                 l2_req_ready,

  // Back-invalidate
  input  logic                                 l2_binv_valid,
  input  logic [39:6]                          l2_binv_addr,
  output logic                                 l2_binv_ready,

  // Fill
  input  logic                                 l2_fill_valid,
  input  logic [2:0]                           l2_fill_id,
  input  logic                                 l2_fill_beat,
  input  logic                                 l2_fill_error,
  input  logic [255:0]                         l2_fill_data,
  output logic                                 l2_fill_credit,

  // Write-back
  output logic                                 l2_wb_valid,
  output logic [1:0]                           l2_wb_kind,
  output logic [39:6]                          l2_wb_addr,
  output logic                                 l2_wb_beat,
  output logic [255:0]                         l2_wb_data,
  input  logic                                 l2_wb_credit
);

  assign replay_valid      = '0;
  assign replay_slot       = '0;
  assign replay_id         = '0;
  assign replay_va         = '0;
  assign replay_pa         = '0;
  assign replay_size       = '0;
  assign replay_signed     = '0;
  assign replay_mark       = '0;
  assign replay_data_valid = '0;
  assign replay_data       = '0;
  assign replay_meta_valid = '0;
  assign replay_meta       = '0;
  assign replay_error      = '0;
  assign slot_free         = 5'd16;
  assign slot_valid        = '0;
  assign slot_mark         = '0;
  assign slot_word         = '0;
  assign slot_mask         = '0;
  assign slot_granule      = '0;
  assign sq_miss_accept    = 1'b0;
  assign bank_valid        = 1'b0;
  assign bank_meta         = 1'b0;
  assign bank_write        = 1'b0;
  assign bank_mask         = '0;
  assign bank_row          = '0;
  assign bank_way          = '0;
  assign bank_data         = '0;
  assign tag_valid         = 1'b0;
  assign tag_data          = 1'b0;
  assign tag_meta          = 1'b0;
  assign tag_write         = 1'b0;
  assign tag_set           = '0;
  assign tag_data_way      = '0;
  assign tag_meta_way      = '0;
  assign tag_data_tag      = '0;
  assign tag_meta_tag      = '0;
  assign data_valid        = '0;
  assign meta_valid        = '0;
  assign evict_valid       = 1'b0;
  assign evict_meta        = 1'b0;
  assign evict_set         = '0;
  assign evict_way         = '0;
  assign fill_done_valid   = 1'b0;
  assign fill_done_meta    = 1'b0;
  assign fill_done_line    = '0;
  assign fill_done_way     = '0;
  assign fill_done_error   = 1'b0;
  assign flush_done        = 1'b0;
  assign idle              = 1'b1;
  assign l2_req_valid      = 1'b0;
  assign l2_req_id         = '0;
  assign l2_req_addr       = '0;
  assign l2_binv_ready     = 1'b0;
  assign l2_fill_credit    = 1'b0;
  assign l2_wb_valid       = 1'b0;
  assign l2_wb_kind        = '0;
  assign l2_wb_addr        = '0;
  assign l2_wb_beat        = 1'b0;
  assign l2_wb_data        = '0;

endmodule
