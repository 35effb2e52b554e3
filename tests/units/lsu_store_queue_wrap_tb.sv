// ============================================================================
// lsu_store_queue_wrap_tb.sv  --  FAULT_BUS count of kept entries, any depth
// ============================================================================
module lsu_store_queue_wrap_tb;

  import lsu_pkg::*;

  parameter int SQ_DEPTH = 17;

  localparam int MARK_BITS  = $clog2(SQ_DEPTH) + 1;
  localparam int COUNT_BITS = $clog2(SQ_DEPTH + 1);
  localparam int COUNT_MAX  = (1 << COUNT_BITS) - 1;

  // Cycles from a request taken by the miss buffers to its fill_done pulse,
  // with the L2 answering in the first cycle that the link allows. A load to
  // another word of the line that is staged in the cycle the failed entry
  // frees starts the next fill at once, so failed fills of one line can come
  // this many cycles apart. The store queue's own request comes two cycles
  // after fill_done, 18 cycles apart (+fill_gap=18).
  localparam int FILL_LATENCY = 16;

  logic clk = 1'b0;
  logic reset;
  logic scan_en = 1'b0;

  logic                                 alloc_valid;
  logic                                 alloc_shadow;
  logic [43:0]                          alloc_va;
  logic [39:0]                          alloc_pa;
  logic [39:6]                          alloc_sa_line;
  logic [1:0]                           alloc_size;
  logic [63:0]                          alloc_data;
  logic [MARK_BITS-1:0]                 tail;
  logic                                 alloc_ready;
  logic                                 empty;
  logic [1:0]                           load_query_valid;
  logic [1:0][39:0]                     load_query_pa;
  logic [1:0][43:4]                     load_query_granule;
  logic [1:0][1:0]                      load_query_size;
  logic [1:0][MARK_BITS-1:0]            load_query_mark;
  logic [1:0]                           load_query_replay;
  logic [1:0][SLOT_BITS-1:0]            load_query_slot;
  logic [1:0][63:0]                     load_forward_data;
  logic [1:0][7:0]                      load_forward_mask;
  logic [1:0]                           load_forward_meta_valid;
  logic [1:0][7:0]                      load_forward_meta;
  logic [1:0]                           load_forward_wait;
  logic                                 store_query_valid;
  logic [43:4]                          store_query_granule;
  logic [MARK_BITS-1:0]                 store_query_mark;
  logic                                 store_forward_meta_valid;
  logic [7:0]                           store_forward_meta;
  logic                                 store_forward_wait;
  logic                                 check_valid;
  logic [MARK_BITS-1:0]                 check_entry;
  logic                                 check_pass;
  logic                                 check_drop;
  logic                                 check_meta_missing;
  logic                                 check_data_hit;
  logic [2:0]                           check_data_way;
  logic                                 check_meta_hit;
  logic [1:0]                           check_meta_way;
  logic                                 replay_valid;
  logic [MARK_BITS-1:0]                 replay_entry;
  logic                                 replay_shadow;
  logic [43:0]                          replay_va;
  logic [39:0]                          replay_pa;
  logic [1:0]                           replay_size;
  logic                                 replay_accept;
  logic                                 drain_valid;
  logic                                 drain_meta;
  logic [2:0]                           drain_bank;
  logic [5:0]                           drain_row;
  logic [2:0]                           drain_way;
  logic [36:0]                          drain_word;
  logic [63:0]                          drain_data;
  logic [7:0]                           drain_mask;
  logic                                 drain_grant;
  logic                                 miss_valid;
  logic                                 miss_meta;
  logic [33:0]                          miss_line;
  logic [39:6]                          miss_sa_line;
  logic                                 miss_head;
  logic                                 miss_accept;
  logic                                 evict_valid;
  logic                                 evict_meta;
  logic [5:0]                           evict_set;
  logic [2:0]                           evict_way;
  logic                                 fill_done_valid;
  logic                                 fill_done_meta;
  logic [33:0]                          fill_done_line;
  logic [2:0]                           fill_done_way;
  logic                                 fill_done_error;
  logic [WAIT_SLOTS-1:0]                slot_valid;
  logic [WAIT_SLOTS-1:0][MARK_BITS-1:0] slot_mark;
  logic [WAIT_SLOTS-1:0][39:3]          slot_word;
  logic [WAIT_SLOTS-1:0][7:0]           slot_mask;
  logic [WAIT_SLOTS-1:0][43:4]          slot_granule;
  logic [COUNT_BITS-1:0]                fault_bus;

  int errors = 0;
  int cycle  = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  lsu_store_queue #(
    .SQ_DEPTH  (SQ_DEPTH),
    .MARK_BITS (MARK_BITS)
  ) dut (.*);

  task automatic check(string what, logic condition);
    if (!condition) begin
      $display("check failed: %s", what);
      errors++;
    end
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  // ==========================================================================
  // Banks and miss buffers
  // ==========================================================================
  // The banks grant every drain at once and the miss buffers take every
  // request, so that neither holds the queue back.
  assign drain_grant = drain_valid;
  assign miss_accept = miss_valid;

  localparam logic [27:0] SHADOW_BASE = 28'h00a_5000;
  localparam logic [39:0] LINE_BASE   = 40'h12_3456_7a40;
  localparam logic [33:0] LINE        = LINE_BASE[39:6];
  localparam logic [2:0]  HELD_WAY    = 3'd3;
  localparam logic [2:0]  REFILL_WAY  = 3'd5;

  int fill_gap;
  int fill_failures;
  int fills_failed;
  bit refetch_seen;
  int refetch_cycle;
  int next_fill;
  bit refill_done;

  always @(posedge clk) begin
    if (!reset && !refetch_seen && refetch_cycle >= 0 && miss_valid && !miss_meta && miss_line == LINE) begin
      refetch_seen <= 1'b1;
      next_fill    <= cycle + FILL_LATENCY;
    end
  end

  // Failed fills of the line, fill_gap cycles apart, then one that succeeds.
  always @(negedge clk) begin
    fill_done_valid = 1'b0;
    fill_done_meta  = 1'b0;
    fill_done_line  = LINE;
    fill_done_way   = REFILL_WAY;
    fill_done_error = 1'b0;
    if (!reset && refetch_seen && !refill_done && cycle == next_fill) begin
      fill_done_valid = 1'b1;
      if (fills_failed < fill_failures) begin
        fill_done_error = 1'b1;
        fills_failed++;
      end else begin
        refill_done = 1'b1;
      end
      next_fill = cycle + fill_gap;
    end
  end

  // ==========================================================================
  // FAULT_BUS counts
  // ==========================================================================
  // Each failed fill of the line adds one count for every kept entry. The
  // bench keeps beside them the unwrapped count that an output of one count
  // a cycle would have pending, so that the counts such an output loses can
  // be named.
  int kept;
  int counts_expected;
  int counts_delivered;
  int step_peak;
  int model_pending;
  int model_peak;
  int model_peak_cycle;
  int first_loss_cycle;
  int arriving;

  always @(posedge clk) begin
    if (reset) begin
      counts_delivered = 0;
      step_peak        = 0;
      model_pending    = 0;
      model_peak       = 0;
      first_loss_cycle = -1;
      arriving         = 0;
    end else begin
      counts_delivered += int'(fault_bus);
      if (int'(fault_bus) > step_peak) begin
        step_peak = int'(fault_bus);
      end
      model_pending = model_pending + arriving - int'(model_pending + arriving > 0);
      if (model_pending > model_peak) begin
        model_peak       = model_pending;
        model_peak_cycle = cycle;
      end
      if (first_loss_cycle < 0 && model_pending > COUNT_MAX) begin
        first_loss_cycle = cycle;
      end
      arriving      = (fill_done_valid && fill_done_error) ? kept : 0;
    end
  end

  // ==========================================================================
  // Store pipe
  // ==========================================================================
  // The pipe's ready pin and its input register put two cycles between
  // alloc_ready and the allocation it allows, so at most SQ_DEPTH - 1
  // entries are live. Each check result comes five cycles after the
  // allocation, as from cycle 6 of the pipe.
  logic [1:0] ready_seen;

  always @(posedge clk) begin
    ready_seen <= {ready_seen[0], alloc_ready};
  end

  int                   check_due   [$];
  logic [MARK_BITS-1:0] check_index [$];

  always @(negedge clk) begin
    check_valid        = 1'b0;
    check_entry        = '0;
    check_pass         = 1'b0;
    check_drop         = 1'b0;
    check_meta_missing = 1'b0;
    check_data_hit     = 1'b0;
    check_data_way     = '0;
    check_meta_hit     = 1'b0;
    check_meta_way     = '0;
    if (check_due.size() != 0 && check_due[0] == cycle) begin
      void'(check_due.pop_front());
      check_valid    = 1'b1;
      check_entry    = check_index.pop_front();
      check_pass     = 1'b1;
      check_data_hit = 1'b1;
      check_data_way = HELD_WAY;
    end
  end

  int drains_early;

  always @(posedge clk) begin
    if (!reset && refetch_cycle < 0 && drain_valid) begin
      drains_early++;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  int lost;

  initial begin
    alloc_valid         = 1'b0;
    alloc_shadow        = 1'b0;
    alloc_va            = '0;
    alloc_pa            = '0;
    alloc_sa_line       = '0;
    alloc_size          = '0;
    alloc_data          = '0;
    load_query_valid    = '0;
    load_query_pa       = '0;
    load_query_granule  = '0;
    load_query_size     = '0;
    load_query_mark     = '0;
    load_query_replay   = '0;
    load_query_slot     = '0;
    store_query_valid   = 1'b0;
    store_query_granule = '0;
    store_query_mark    = '0;
    replay_accept       = 1'b0;
    evict_valid         = 1'b0;
    evict_meta          = 1'b0;
    evict_set           = '0;
    evict_way           = '0;
    slot_valid          = '0;
    slot_mark           = '0;
    slot_word           = '0;
    slot_mask           = '0;
    slot_granule        = '0;
    ready_seen          = '0;
    refetch_seen        = 1'b0;
    refetch_cycle       = -1;
    refill_done         = 1'b0;
    fills_failed        = 0;
    drains_early        = 0;
    kept                = 0;
    fill_gap            = FILL_LATENCY;
    fill_failures       = 24;
    void'($value$plusargs("fill_gap=%d", fill_gap));
    void'($value$plusargs("fill_failures=%d", fill_failures));
    reset = 1'b1;
    repeat (3) step();
    reset = 1'b0;
    repeat (3) step();
    if (fill_gap < FILL_LATENCY) begin
      $display("FAIL lsu_store_queue_wrap_tb: fill_gap %0d is below the %0d cycles of a fill", fill_gap, FILL_LATENCY);
      $finish;
    end

    // An older load to word 0 of the line waits in slot 0 (for its
    // metadata line), so the stores behind it hold their line and wait.
    slot_valid[0]   = 1'b1;
    slot_mark[0]    = tail;
    slot_word[0]    = LINE_BASE[39:3];
    slot_mask[0]    = 8'hff;
    slot_granule[0] = {4'h0, LINE_BASE[39:4]};

    // Stores to word 0 fill the queue as fast as the pipe's ready allows.
    for (int n = 0; n < 4 * SQ_DEPTH; n++) begin
      if (ready_seen[1]) begin
        check_due.push_back(cycle + 5);
        check_index.push_back(tail);
        alloc_valid   = 1'b1;
        alloc_va      = {4'h0, LINE_BASE};
        alloc_pa      = LINE_BASE;
        alloc_sa_line = {{4'h0, LINE_BASE[39:16]} + SHADOW_BASE, LINE_BASE[15:10]};
        alloc_size    = 2'd3;
        alloc_data    = 64'(n);
        kept++;
      end else begin
        alloc_valid = 1'b0;
      end
      step();
    end
    alloc_valid = 1'b0;
    repeat (10) step();
    check($sformatf("%0d stores live behind the waiting load, not the %0d that SQ_DEPTH %0d allows", kept,
                    SQ_DEPTH - 1, SQ_DEPTH), kept == SQ_DEPTH - 1);
    check($sformatf("%0d drain requests while the waiting load held the stores", drains_early), drains_early == 0);

    // The line is back-invalidated, so every store becomes a kept entry,
    // and then the load completes.
    evict_valid = 1'b1;
    evict_set   = LINE_BASE[11:6];
    evict_way   = HELD_WAY;
    refetch_cycle = cycle;
    step();
    evict_valid   = 1'b0;
    slot_valid[0] = 1'b0;

    // Failed refetches, then one fill that succeeds, then the queue drains.
    for (int n = 0; n < 1000 && !refetch_seen; n++) begin
      step();
    end
    check("the queue head asks for its line again after the back-invalidate", refetch_seen);
    for (int n = 0; n < 100 * fill_failures + 1000 && !(refill_done && empty && model_pending == 0); n++) begin
      step();
    end
    repeat (10) step();
    check("the kept entries drained after the fill that succeeded", empty);

    counts_expected = kept * fills_failed;
    $display("wrap: SQ_DEPTH %0d, COUNT_BITS %0d (at most %0d), %0d kept entries, %0d failed fills %0d cycles apart",
             SQ_DEPTH, COUNT_BITS, COUNT_MAX, kept, fills_failed, fill_gap);
    $display("wrap: FAULT_BUS counts expected %0d, delivered %0d, at most %0d in one cycle; one count a cycle would leave up to %0d pending (cycle %0d)",
             counts_expected, counts_delivered, step_peak, model_peak, model_peak_cycle);
    if (counts_delivered != counts_expected) begin
      lost = counts_expected - counts_delivered;
      check($sformatf("%0d FAULT_BUS counts lost at SQ_DEPTH %0d: %0d failed fills x %0d kept entries = %0d expected, %0d delivered; the unwrapped pending count reached %0d, above the %0d that COUNT_BITS %0d hold, first at cycle %0d",
                      lost, SQ_DEPTH, fills_failed, kept, counts_expected, counts_delivered, model_peak, COUNT_MAX,
                      COUNT_BITS, first_loss_cycle), 1'b0);
    end

    if (errors == 0) begin
      $display("PASS lsu_store_queue_wrap_tb");
    end else begin
      $display("FAIL lsu_store_queue_wrap_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("check failed: watchdog");
    $display("FAIL lsu_store_queue_wrap_tb: watchdog");
    $finish;
  end

endmodule
