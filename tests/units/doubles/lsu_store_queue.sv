// ============================================================================
// lsu_store_queue.sv  --  test double of the store queue for hit-path tests
// ============================================================================
module lsu_store_queue
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH  = 32,
  parameter int MARK_BITS = $clog2(SQ_DEPTH) + 1
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // Allocation, store-pipe cycle 1
  input  logic                                 alloc_valid,
  input  logic                                 alloc_shadow,
  input  logic [43:0]                          alloc_va,
  input  logic [39:0]                          alloc_pa,
  input  logic [39:6]                          alloc_sa_line,
  input  logic [1:0]                           alloc_size,
  input  logic [63:0]                          alloc_data,
  output logic [MARK_BITS-1:0]                 tail,
  output logic                                 alloc_ready,
  output logic                                 empty,

  // Load forwarding, query in cycle 1, answer in cycle 5
  input  logic [1:0]                           load_query_valid,
  input  logic [1:0][39:0]                     load_query_pa,
  input  logic [1:0][43:4]                     load_query_granule,
  input  logic [1:0][1:0]                      load_query_size,
  input  logic [1:0][MARK_BITS-1:0]            load_query_mark,
  input  logic [1:0]                           load_query_replay,
  input  logic [1:0][SLOT_BITS-1:0]            load_query_slot,
  output logic [1:0][63:0]                     load_forward_data,
  output logic [1:0][7:0]                      load_forward_mask,
  output logic [1:0]                           load_forward_meta_valid,
  output logic [1:0][7:0]                      load_forward_meta,
  output logic [1:0]                           load_forward_wait,

  // Store-pipe metadata forwarding, query in cycle 1, answer in cycle 5
  input  logic                                 store_query_valid,
  input  logic [43:4]                          store_query_granule,
  input  logic [MARK_BITS-1:0]                 store_query_mark,
  output logic                                 store_forward_meta_valid,
  output logic [7:0]                           store_forward_meta,
  output logic                                 store_forward_wait,

  // Check result, store-pipe cycle 6
  input  logic                                 check_valid,
  input  logic [MARK_BITS-1:0]                 check_entry,
  input  logic                                 check_pass,
  input  logic                                 check_drop,
  input  logic                                 check_meta_missing,
  input  logic                                 check_data_hit,
  input  logic [2:0]                           check_data_way,
  input  logic                                 check_meta_hit,
  input  logic [1:0]                           check_meta_way,

  // Recheck through the store pipe
  output logic                                 replay_valid,
  output logic [MARK_BITS-1:0]                 replay_entry,
  output logic                                 replay_shadow,
  output logic [43:0]                          replay_va,
  output logic [39:0]                          replay_pa,
  output logic [1:0]                           replay_size,
  input  logic                                 replay_accept,

  // Drain
  output logic                                 drain_valid,
  output logic                                 drain_meta,
  output logic [2:0]                           drain_bank,
  output logic [5:0]                           drain_row,
  output logic [2:0]                           drain_way,
  output logic [36:0]                          drain_word,
  output logic [63:0]                          drain_data,
  output logic [7:0]                           drain_mask,
  input  logic                                 drain_grant,

  // Miss requests
  output logic                                 miss_valid,
  output logic                                 miss_meta,
  output logic [33:0]                          miss_line,
  output logic [39:6]                          miss_sa_line,
  output logic                                 miss_head,
  input  logic                                 miss_accept,

  // Line events
  input  logic                                 evict_valid,
  input  logic                                 evict_meta,
  input  logic [5:0]                           evict_set,
  input  logic [2:0]                           evict_way,
  input  logic                                 fill_done_valid,
  input  logic                                 fill_done_meta,
  input  logic [33:0]                          fill_done_line,
  input  logic [2:0]                           fill_done_way,
  input  logic                                 fill_done_error,

  // Waiting loads
  input  logic [WAIT_SLOTS-1:0]                slot_valid,
  input  logic [WAIT_SLOTS-1:0][MARK_BITS-1:0] slot_mark,
  input  logic [WAIT_SLOTS-1:0][39:3]          slot_word,
  input  logic [WAIT_SLOTS-1:0][7:0]           slot_mask,
  input  logic [WAIT_SLOTS-1:0][43:4]          slot_granule,

  // Bus-error counts of the cycle
  output logic [$clog2(SQ_DEPTH + 1)-1:0]      fault_bus
);
  // Entries are taken and forgotten; nothing is forwarded or drained.
  int allocations = 0;
  int checks      = 0;
  int drops       = 0;
  int retries     = 0;

  assign tail                     = '0;
  assign alloc_ready              = 1'b1;
  assign empty                    = 1'b1;
  assign load_forward_data        = '0;
  assign load_forward_mask        = '0;
  assign load_forward_meta_valid  = '0;
  assign load_forward_meta        = '0;
  assign load_forward_wait        = '0;
  assign store_forward_meta_valid = 1'b0;
  assign store_forward_meta       = '0;
  assign store_forward_wait       = 1'b0;
  assign replay_valid             = 1'b0;
  assign replay_entry             = '0;
  assign replay_shadow            = 1'b0;
  assign replay_va                = '0;
  assign replay_pa                = '0;
  assign replay_size              = '0;
  assign drain_valid              = 1'b0;
  assign drain_meta               = 1'b0;
  assign drain_bank               = '0;
  assign drain_row                = '0;
  assign drain_way                = '0;
  assign drain_word               = '0;
  assign drain_data               = '0;
  assign drain_mask               = '0;
  assign miss_valid               = 1'b0;
  assign miss_meta                = 1'b0;
  assign miss_line                = '0;
  assign miss_sa_line             = '0;
  assign miss_head                = 1'b0;
  assign fault_bus                = '0;

  always @(posedge clk) begin
    if (alloc_valid) allocations++;
    if (check_valid) checks++;
    if (check_valid && check_drop) drops++;
    if (check_valid && !check_pass && !check_drop) retries++;
  end

endmodule
