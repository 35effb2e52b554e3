// ============================================================================
// lsu_miss_buffers.sv  --  test double of the miss buffers for hit-path tests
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
  // ==========================================================================
  // Line installation, driven by the testbench through these tasks
  // ==========================================================================
  logic [SETS-1:0][DATA_WAYS-1:0] data_valid_q = '0;
  logic [SETS-1:0][META_WAYS-1:0] meta_valid_q = '0;

  assign data_valid = data_valid_q;
  assign meta_valid = meta_valid_q;

  initial begin
    flush_done   = 1'b0;
    bank_valid   = 1'b0;
    bank_meta    = 1'b0;
    bank_write   = 1'b0;
    bank_mask    = '0;
    bank_row     = '0;
    bank_way     = '0;
    bank_data    = '0;
    tag_valid    = 1'b0;
    tag_data     = 1'b0;
    tag_meta     = 1'b0;
    tag_write    = 1'b0;
    tag_set      = '0;
    tag_data_way = '0;
    tag_meta_way = '0;
    tag_data_tag = '0;
    tag_meta_tag = '0;
  end

  task automatic write_tag(logic meta, int set, int way, logic [43:0] tag);
    @(negedge clk);
    tag_valid    = 1'b1;
    tag_write    = 1'b1;
    tag_data     = ~meta;
    tag_meta     = meta;
    tag_set      = 6'(set);
    tag_data_way = 3'(way);
    tag_meta_way = 2'(way);
    tag_data_tag = tag[27:0];
    tag_meta_tag = tag;
    do @(negedge clk); while (!tag_done);
    @(negedge clk);
    tag_valid = 1'b0;
    tag_write = 1'b0;
  endtask

  task automatic write_banks(logic meta, int set, int way, logic [7:0] mask, logic [511:0] line);
    @(negedge clk);
    bank_valid = 1'b1;
    bank_meta  = meta;
    bank_write = 1'b1;
    bank_mask  = mask;
    bank_row   = 6'(set);
    bank_way   = 3'(way);
    bank_data  = line;
    while (!bank_grant) @(negedge clk);
    @(negedge clk);
    bank_valid = 1'b0;
  endtask

  task automatic install_data_line(logic [39:6] line_address, int way, logic [511:0] line);
    write_tag(1'b0, int'(line_address[11:6]), way, 44'(line_address[39:12]));
    write_banks(1'b0, int'(line_address[11:6]), way, 8'h0f, line);
    write_banks(1'b0, int'(line_address[11:6]), way, 8'hf0, line);
    repeat (3) @(negedge clk);
    data_valid_q[line_address[11:6]][way] = 1'b1;
  endtask

  // A metadata line is named by va[43:10]; its tag holds the asid too.
  task automatic install_meta_line(logic [43:10] va_line, int way, logic [511:0] line);
    write_tag(1'b1, int'(va_line[15:10]), way, {cfg_asid, va_line[43:16]});
    write_banks(1'b1, int'(va_line[15:10]), way, 8'hff, line);
    repeat (3) @(negedge clk);
    meta_valid_q[va_line[15:10]][way] = 1'b1;
  endtask

  task automatic read_line(logic meta, int set, int way, output logic [511:0] line);
    @(negedge clk);
    bank_valid = 1'b1;
    bank_meta  = meta;
    bank_write = 1'b0;
    bank_mask  = 8'hff;
    bank_row   = 6'(set);
    bank_way   = 3'(way);
    while (!bank_grant) @(negedge clk);
    @(negedge clk);
    bank_valid = 1'b0;
    while (!bank_read_valid) @(negedge clk);
    line = bank_read_data;
  endtask

  // ==========================================================================
  // Waiting slots, replayed a few cycles later on their own pipe
  // ==========================================================================
  typedef struct {
    logic                 used;
    logic                 in_flight;
    int                   pipe;
    int                   ready_at;
    logic [7:0]           id;
    logic [43:0]          va;
    logic [39:0]          pa;
    logic [1:0]           size;
    logic                 signed_load;
    logic [MARK_BITS-1:0] mark;
    logic                 data_valid;
    logic [63:0]          data;
    logic                 meta_valid;
    logic [7:0]           meta;
  } slot_t;

  slot_t slots [WAIT_SLOTS];
  int    cycle       = 0;
  int    waits       = 0;
  int    misses      = 0;
  int    completions = 0;
  int    captured_replays = 0;
  int    chosen [2]  = '{-1, -1};

  initial begin
    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
      slots[slot].used      = 1'b0;
      slots[slot].in_flight = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (replay_accept[pipe] && chosen[pipe] >= 0) begin
        slots[chosen[pipe]].in_flight = 1'b1;
        if (slots[chosen[pipe]].data_valid) captured_replays++;
      end
      if (load_done_valid[pipe] && load_replay[pipe]) begin
        slots[load_slot[pipe]].used      = 1'b0;
        slots[load_slot[pipe]].in_flight = 1'b0;
        completions++;
      end
      if (load_wait_valid[pipe]) begin
        int slot;
        waits++;
        if (load_data_miss[pipe] || load_meta_miss[pipe]) misses++;
        slot = load_replay[pipe] ? int'(load_slot[pipe]) : -1;
        for (int free = 0; free < WAIT_SLOTS && slot < 0; free++) begin
          if (!slots[free].used) slot = free;
        end
        slots[slot].used        = 1'b1;
        slots[slot].in_flight   = 1'b0;
        slots[slot].pipe        = pipe;
        slots[slot].ready_at    = cycle + 4;
        slots[slot].id          = load_id[pipe];
        slots[slot].va          = load_va[pipe];
        slots[slot].pa          = load_pa[pipe];
        slots[slot].size        = load_size[pipe];
        slots[slot].signed_load = load_signed[pipe];
        slots[slot].mark        = load_mark[pipe];
        slots[slot].data_valid  = load_data_valid[pipe];
        slots[slot].data        = load_data[pipe];
        slots[slot].meta_valid  = load_meta_valid[pipe];
        slots[slot].meta        = load_meta[pipe];
      end
    end
  end

  always @(negedge clk) begin
    int free;
    free = 0;
    for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
      if (!slots[slot].used) free++;
    end
    slot_free = 5'(free);
    for (int pipe = 0; pipe < 2; pipe++) begin
      chosen[pipe] = -1;
      for (int slot = 0; slot < WAIT_SLOTS; slot++) begin
        if (chosen[pipe] < 0 && slots[slot].used && !slots[slot].in_flight && slots[slot].pipe == pipe
            && slots[slot].ready_at <= cycle) begin
          chosen[pipe] = slot;
        end
      end
      replay_valid[pipe] = chosen[pipe] >= 0;
      if (chosen[pipe] >= 0) begin
        replay_slot[pipe]       = SLOT_BITS'(chosen[pipe]);
        replay_id[pipe]         = slots[chosen[pipe]].id;
        replay_va[pipe]         = slots[chosen[pipe]].va;
        replay_pa[pipe]         = slots[chosen[pipe]].pa;
        replay_size[pipe]       = slots[chosen[pipe]].size;
        replay_signed[pipe]     = slots[chosen[pipe]].signed_load;
        replay_mark[pipe]       = slots[chosen[pipe]].mark;
        replay_data_valid[pipe] = slots[chosen[pipe]].data_valid;
        replay_data[pipe]       = slots[chosen[pipe]].data;
        replay_meta_valid[pipe] = slots[chosen[pipe]].meta_valid;
        replay_meta[pipe]       = slots[chosen[pipe]].meta;
        replay_error[pipe]      = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Commit sequence and link, all quiet
  // ==========================================================================
  always @(posedge clk) begin
    flush_done <= flush_request & ~flush_done;
  end

  assign idle            = 1'b1;
  assign slot_valid      = '0;
  assign slot_mark       = '0;
  assign slot_word       = '0;
  assign slot_mask       = '0;
  assign slot_granule    = '0;
  assign sq_miss_accept  = 1'b0;
  assign evict_valid     = 1'b0;
  assign evict_meta      = 1'b0;
  assign evict_set       = '0;
  assign evict_way       = '0;
  assign fill_done_valid = 1'b0;
  assign fill_done_meta  = 1'b0;
  assign fill_done_line  = '0;
  assign fill_done_way   = '0;
  assign fill_done_error = 1'b0;
  assign l2_req_valid    = 1'b0;
  assign l2_req_id       = '0;
  assign l2_req_addr     = '0;
  assign l2_binv_ready   = 1'b0;
  assign l2_fill_credit  = 1'b0;
  assign l2_wb_valid     = 1'b0;
  assign l2_wb_kind      = '0;
  assign l2_wb_addr      = '0;
  assign l2_wb_beat      = 1'b0;
  assign l2_wb_data      = '0;

endmodule
