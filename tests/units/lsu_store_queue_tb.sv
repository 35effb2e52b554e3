// ============================================================================
// lsu_store_queue_tb.sv  --  unit test of the store queue
// ============================================================================
module lsu_store_queue_tb;

  import lsu_pkg::*;

  localparam int SQ_DEPTH  = 10;
  localparam int MARK_BITS = 5;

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
  logic [$clog2(SQ_DEPTH + 1)-1:0]      fault_bus;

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

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic check(string what, logic condition);
    if (!condition) begin
      $error("cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  task automatic idle_inputs();
    alloc_valid        = 1'b0;
    alloc_shadow       = 1'b0;
    alloc_va           = '0;
    alloc_pa           = '0;
    alloc_sa_line      = '0;
    alloc_size         = '0;
    alloc_data         = '0;
    load_query_valid   = '0;
    load_query_pa      = '0;
    load_query_granule = '0;
    load_query_size    = '0;
    load_query_mark    = '0;
    load_query_replay  = '0;
    load_query_slot    = '0;
    store_query_valid  = 1'b0;
    store_query_granule = '0;
    store_query_mark   = '0;
    check_valid        = 1'b0;
    check_entry        = '0;
    check_pass         = 1'b0;
    check_drop         = 1'b0;
    check_meta_missing = 1'b0;
    check_data_hit     = 1'b0;
    check_data_way     = '0;
    check_meta_hit     = 1'b0;
    check_meta_way     = '0;
    replay_accept      = 1'b0;
    drain_grant        = 1'b0;
    miss_accept        = 1'b0;
    evict_valid        = 1'b0;
    evict_meta         = 1'b0;
    evict_set          = '0;
    evict_way          = '0;
    fill_done_valid    = 1'b0;
    fill_done_meta     = 1'b0;
    fill_done_line     = '0;
    fill_done_way      = '0;
    fill_done_error    = 1'b0;
  endtask

  // one store-pipe op allocated at the next edge; returns its index
  task automatic allocate(input logic shadow, input logic [39:0] address, input logic [1:0] size,
                          input logic [63:0] data, output logic [MARK_BITS-1:0] index);
    index         = tail;
    alloc_valid   = 1'b1;
    alloc_shadow  = shadow;
    alloc_va      = {4'h0, address};
    alloc_pa      = address;
    alloc_sa_line = {{4'h0, address[39:16]} + SHADOW_BASE, address[15:10]};
    alloc_size    = size;
    alloc_data    = data;
    step();
    alloc_valid = 1'b0;
  endtask

  task automatic check_result(input logic [MARK_BITS-1:0] index, input logic pass, input logic drop,
                              input logic hit, input logic [2:0] way);
    check_valid        = 1'b1;
    check_entry        = index;
    check_pass         = pass;
    check_drop         = drop;
    check_meta_missing = 1'b0;
    check_data_hit     = hit;
    check_data_way     = way;
    check_meta_hit     = hit;
    check_meta_way     = way[1:0];
    step();
    check_valid = 1'b0;
  endtask

  // waits for a drain request, grants it and returns what it carried
  task automatic take_drain(input int limit, output logic found, output logic [36:0] word,
                            output logic [7:0] mask, output logic [63:0] data, output logic [2:0] way);
    found = 1'b0;
    for (int n = 0; n < limit && !found; n++) begin
      if (drain_valid) begin
        found       = 1'b1;
        word        = drain_word;
        mask        = drain_mask;
        data        = drain_data;
        way         = drain_way;
        drain_grant = 1'b1;
      end
      step();
      drain_grant = 1'b0;
    end
  endtask

  // a load query in its cycle 1; the answer is read in cycle 5
  task automatic load_query(input int pipe, input logic [39:0] address, input logic [1:0] size,
                            input logic [MARK_BITS-1:0] mark);
    load_query_valid[pipe]   = 1'b1;
    load_query_pa[pipe]      = address;
    load_query_granule[pipe] = {4'h0, address[39:4]};
    load_query_size[pipe]    = size;
    load_query_mark[pipe]    = mark;
    step();
    load_query_valid[pipe] = 1'b0;
    repeat (3) step();
  endtask

  task automatic wait_empty(input int limit);
    for (int n = 0; n < limit && !empty; n++) begin
      step();
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  logic [MARK_BITS-1:0] first;
  logic [MARK_BITS-1:0] second;
  logic [MARK_BITS-1:0] third;
  logic [MARK_BITS-1:0] mark;
  logic                 found;
  logic [36:0]          word;
  logic [7:0]           mask;
  logic [63:0]          data;
  logic [2:0]           way;
  int                   pulses;
  int                   full;

  localparam logic [27:0] SHADOW_BASE = 28'h00a_5000;
  localparam logic [39:0] ADDRESS_A   = 40'h12_3456_7a40;
  localparam logic [39:0] ADDRESS_B   = 40'h12_3456_8b80;

  initial begin
    idle_inputs();
    slot_valid   = '0;
    slot_mark    = '0;
    slot_word    = '0;
    slot_mask    = '0;
    slot_granule = '0;
    reset        = 1'b1;
    repeat (3) step();
    reset = 1'b0;
    step();
    check("empty after reset", empty && !drain_valid && !miss_valid && !replay_valid);
    check("room after reset", alloc_ready);

    // ------------------------------------------------------------------------
    // A store that hits drains to its bank, row and way, then retires
    // ------------------------------------------------------------------------
    allocate(1'b0, ADDRESS_A + 40'd2, 2'd1, 64'h0000_0000_0000_beef, first);
    step();
    check("no drain before the check", !drain_valid);
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd5);
    take_drain(10, found, word, mask, data, way);
    check("store drained", found);
    check("drain word", word == (ADDRESS_A + 40'd2) >> 3);
    check("drain lanes", mask == 8'b0000_1100);
    check("drain data in its lanes", data[31:16] == 16'hbeef);
    check("drain way", way == 3'd5);
    wait_empty(10);
    check("retired after the bank write", empty);

    // ------------------------------------------------------------------------
    // Forwarding: wait while unchecked, then the youngest older store a byte
    // ------------------------------------------------------------------------
    allocate(1'b0, ADDRESS_B, 2'd3, 64'h1111_1111_1111_1111, first);
    allocate(1'b0, ADDRESS_B + 40'd2, 2'd0, 64'h22, second);
    mark = tail;
    load_query(0, ADDRESS_B, 2'd3, mark);
    check("load waits for unchecked older stores", load_forward_wait[0]);
    check_result(first, 1'b1, 1'b0, 1'b0, 3'd0);
    check_result(second, 1'b1, 1'b0, 1'b0, 3'd0);
    load_query(0, ADDRESS_B, 2'd3, mark);
    check("load waits for passed stores without their line", load_forward_wait[0]);
    check("nothing forwarded before the line", load_forward_mask[0] == 8'h00);

    // ------------------------------------------------------------------------
    // Misses: the head asks for its line, takes the fill's way and drains
    // ------------------------------------------------------------------------
    for (int n = 0; n < 10 && !miss_valid; n++) begin
      step();
    end
    check("miss request for the head's line", miss_valid && !miss_meta && miss_head
          && miss_line == ADDRESS_B[39:6]);
    // the younger store of the line asks too, and is merged there
    for (int n = 0; n < 4; n++) begin
      miss_accept = miss_valid;
      step();
    end
    miss_accept = 1'b0;
    step();
    check("each store asks once", !miss_valid);
    fill_done_valid = 1'b1;
    fill_done_line  = ADDRESS_B[39:6];
    fill_done_way   = 3'd2;
    step();
    fill_done_valid = 1'b0;

    // with the line held, the youngest older store a byte, and no wait
    load_query(0, ADDRESS_B, 2'd3, mark);
    check("no wait once checked and filled", !load_forward_wait[0]);
    check("all lanes forwarded", load_forward_mask[0] == 8'hff);
    check("youngest store wins its byte", load_forward_data[0] == 64'h1111_1111_1122_1111);
    load_query(1, ADDRESS_B, 2'd3, second);
    check("tail mark keeps the younger store out",
          load_forward_mask[1] == 8'hff && load_forward_data[1] == 64'h1111_1111_1111_1111);
    load_query(1, ADDRESS_B, 2'd3, first);
    check("nothing older than the first entry", load_forward_mask[1] == 8'h00);

    take_drain(10, found, word, mask, data, way);
    check("both stores combined into one drain", found && mask == 8'hff && way == 3'd2
          && data == 64'h1111_1111_1122_1111);
    wait_empty(10);
    check("both retired", empty);

    // ------------------------------------------------------------------------
    // Shadow writes override the metadata byte for loads and the store pipe
    // ------------------------------------------------------------------------
    allocate(1'b1, ADDRESS_A + 40'h20, 2'd1, 64'h8f90, first);
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd1);
    mark = tail;
    load_query(0, ADDRESS_A + 40'h30, 2'd3, mark);
    check("load sees the shadow write's byte", load_forward_meta_valid[0] && load_forward_meta[0] == 8'h8f);
    store_query_valid   = 1'b1;
    store_query_granule = {4'h0, ADDRESS_A[39:4]} + 40'h2;
    store_query_mark    = mark;
    step();
    store_query_valid = 1'b0;
    repeat (3) step();
    check("store pipe sees the shadow write's byte", store_forward_meta_valid && store_forward_meta == 8'h90);
    take_drain(10, found, word, mask, data, way);
    check("shadow write drains", found);
    wait_empty(10);

    // ------------------------------------------------------------------------
    // A waiting load holds back a younger store to its bytes
    // ------------------------------------------------------------------------
    mark = tail;
    slot_valid[3] = 1'b1;
    slot_mark[3]  = mark;
    slot_word[3]  = ADDRESS_A[39:3];
    slot_mask[3]  = 8'hff;
    allocate(1'b0, ADDRESS_A, 2'd3, 64'h3333, first);
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd4);
    take_drain(12, found, word, mask, data, way);
    check("younger store waits for the load", !found);
    slot_valid[3] = 1'b0;
    take_drain(12, found, word, mask, data, way);
    check("store drains once the load is done", found);
    wait_empty(10);

    // The older part of a run to one word drains; the younger store that
    // overlaps the waiting load stays
    allocate(1'b0, ADDRESS_A, 2'd2, 64'h1111_2222, first);
    mark = tail;
    slot_valid[5] = 1'b1;
    slot_mark[5]  = mark;
    slot_word[5]  = ADDRESS_A[39:3];
    slot_mask[5]  = 8'hf0;
    allocate(1'b0, ADDRESS_A + 40'd4, 2'd2, 64'h3333_4444, second);
    // both wait for one fill, so that they are ready together
    check_result(first, 1'b1, 1'b0, 1'b0, 3'd0);
    check_result(second, 1'b1, 1'b0, 1'b0, 3'd0);
    fill_done_valid = 1'b1;
    fill_done_line  = ADDRESS_A[39:6];
    fill_done_way   = 3'd4;
    step();
    fill_done_valid = 1'b0;
    take_drain(12, found, word, mask, data, way);
    check("older store of the word drains alone", found && mask == 8'h0f && data[31:0] == 32'h1111_2222);
    take_drain(12, found, word, mask, data, way);
    check("younger overlapping store waits for the load", !found);
    slot_valid[5] = 1'b0;
    take_drain(12, found, word, mask, data, way);
    check("younger store drains once the load is done", found && mask == 8'hf0
          && data[63:32] == 32'h3333_4444);
    wait_empty(10);

    // A load that waits while more than a queue's worth of stores drain: its
    // mark is passed by the head, and a later store to its bytes, whose index
    // would read as older, still waits for it and is not forwarded to it
    mark = tail;
    slot_valid[6] = 1'b1;
    slot_mark[6]  = mark;
    slot_word[6]  = ADDRESS_B[39:3];
    slot_mask[6]  = 8'hff;
    for (int n = 0; n < SQ_DEPTH + 2; n++) begin
      allocate(1'b0, ADDRESS_A, 2'd3, 64'(n), first);
      check_result(first, 1'b1, 1'b0, 1'b1, 3'd1);
      take_drain(12, found, word, mask, data, way);
      wait_empty(10);
    end
    allocate(1'b0, ADDRESS_B, 2'd3, 64'h5a5a, first);
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd2);
    load_query_replay[0] = 1'b1;
    load_query_slot[0]   = 4'd6;
    load_query(0, ADDRESS_B, 2'd3, mark);
    load_query_replay[0] = 1'b0;
    check("no forward from a store younger than a passed mark", load_forward_mask[0] == 8'h00);
    take_drain(12, found, word, mask, data, way);
    check("store waits for a load whose mark the head passed", !found);
    slot_valid[6] = 1'b0;
    take_drain(12, found, word, mask, data, way);
    check("store drains once that load is done", found && data == 64'h5a5a);
    wait_empty(10);

    // The same after two laps of stores: the younger store takes the entry
    // just before the mark's, the tail is back on the mark's value, and the
    // store must still read as younger
    mark = tail;
    slot_valid[7] = 1'b1;
    slot_mark[7]  = mark;
    slot_word[7]  = ADDRESS_B[39:3];
    slot_mask[7]  = 8'hff;
    for (int n = 0; n < 2 * SQ_DEPTH - 1; n++) begin
      allocate(1'b0, ADDRESS_A, 2'd3, 64'(n), first);
      check_result(first, 1'b1, 1'b0, 1'b1, 3'd1);
      take_drain(12, found, word, mask, data, way);
      wait_empty(10);
    end
    allocate(1'b0, ADDRESS_B, 2'd3, 64'h6b6b, first);
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd2);
    check("the tail is back on the waiting load's mark", tail == mark);
    load_query_replay[0] = 1'b1;
    load_query_slot[0]   = 4'd7;
    load_query(0, ADDRESS_B, 2'd3, mark);
    load_query_replay[0] = 1'b0;
    check("no forward from a younger store two laps after the mark", load_forward_mask[0] == 8'h00);
    take_drain(12, found, word, mask, data, way);
    check("store waits for a load whose mark came round again", !found);
    slot_valid[7] = 1'b0;
    take_drain(12, found, word, mask, data, way);
    check("store drains once that load is done", found && data == 64'h6b6b);
    wait_empty(10);

    // ------------------------------------------------------------------------
    // An evict takes the way back before the grant; the store refetches
    // ------------------------------------------------------------------------
    allocate(1'b0, ADDRESS_B, 2'd3, 64'h4444, first);
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd6);
    for (int n = 0; n < 10 && !drain_valid; n++) begin
      step();
    end
    evict_valid = 1'b1;
    evict_set   = ADDRESS_B[11:6];
    evict_way   = 3'd6;
    step();
    evict_valid = 1'b0;
    step();
    check("drain request withdrawn after the evict", !drain_valid);
    for (int n = 0; n < 10 && !miss_valid; n++) begin
      step();
    end
    check("line asked for again", miss_valid && miss_line == ADDRESS_B[39:6]);
    miss_accept = 1'b1;
    step();
    miss_accept     = 1'b0;
    fill_done_valid = 1'b1;
    fill_done_line  = ADDRESS_B[39:6];
    fill_done_way   = 3'd7;
    step();
    fill_done_valid = 1'b0;
    take_drain(10, found, word, mask, data, way);
    check("store drains into the new way", found && way == 3'd7);
    wait_empty(10);

    // ------------------------------------------------------------------------
    // Dropped stores never drain; a fill error drops and counts
    // ------------------------------------------------------------------------
    allocate(1'b0, ADDRESS_A, 2'd3, 64'h5555, first);
    check_result(first, 1'b0, 1'b1, 1'b1, 3'd0);
    take_drain(10, found, word, mask, data, way);
    check("dropped store does not drain", !found);
    wait_empty(10);
    check("dropped store retired", empty);

    allocate(1'b0, ADDRESS_B, 2'd3, 64'h6666, first);
    check_result(first, 1'b1, 1'b0, 1'b0, 3'd0);
    mark = tail;
    load_query(0, ADDRESS_B, 2'd3, mark);
    check("load waits for a passed store until its fill", load_forward_wait[0] && load_forward_mask[0] == 8'h00);
    for (int n = 0; n < 10 && !miss_valid; n++) begin
      step();
    end
    miss_accept = 1'b1;
    step();
    miss_accept     = 1'b0;
    fill_done_valid = 1'b1;
    fill_done_error = 1'b1;
    fill_done_line  = ADDRESS_B[39:6];
    step();
    fill_done_valid = 1'b0;
    fill_done_error = 1'b0;
    pulses = 0;
    for (int n = 0; n < 6; n++) begin
      pulses += int'(fault_bus);
      step();
    end
    check("one bus-error count for the dropped store", pulses == 1);
    load_query(0, ADDRESS_B, 2'd3, mark);
    check("store dropped by its fill error is not forwarded", !load_forward_wait[0] && load_forward_mask[0] == 8'h00);
    wait_empty(10);
    check("store with a failed fill retired", empty);

    // ------------------------------------------------------------------------
    // A check without a decision comes back through the store pipe
    // ------------------------------------------------------------------------
    allocate(1'b0, ADDRESS_A, 2'd3, 64'h7777, first);
    check_result(first, 1'b0, 1'b0, 1'b0, 3'd0);
    for (int n = 0; n < 10 && !replay_valid; n++) begin
      step();
    end
    check("recheck offered with its entry", replay_valid && replay_entry == first && replay_pa == ADDRESS_A);
    replay_accept = 1'b1;
    step();
    replay_accept = 1'b0;
    step();
    check("recheck offered once", !replay_valid);
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd3);
    take_drain(10, found, word, mask, data, way);
    check("rechecked store drains", found && way == 3'd3);
    wait_empty(10);

    // ------------------------------------------------------------------------
    // A missing metadata line is asked for with its shadow address, and the
    // check comes back once the line is filled
    // ------------------------------------------------------------------------
    allocate(1'b0, ADDRESS_B, 2'd3, 64'h8888, first);
    check_valid        = 1'b1;
    check_entry        = first;
    check_pass         = 1'b0;
    check_drop         = 1'b0;
    check_meta_missing = 1'b1;
    step();
    check_valid        = 1'b0;
    check_meta_missing = 1'b0;
    for (int n = 0; n < 10 && !miss_valid; n++) begin
      step();
    end
    check("metadata line asked for", miss_valid && miss_meta && miss_line == {4'h0, ADDRESS_B[39:10]}
          && miss_sa_line == {{4'h0, ADDRESS_B[39:16]} + SHADOW_BASE, ADDRESS_B[15:10]});
    check("no recheck while the metadata line is missing", !replay_valid);
    miss_accept = 1'b1;
    step();
    miss_accept     = 1'b0;
    fill_done_valid = 1'b1;
    fill_done_meta  = 1'b1;
    fill_done_line  = {4'h0, ADDRESS_B[39:10]};
    fill_done_way   = 3'd1;
    step();
    fill_done_valid = 1'b0;
    fill_done_meta  = 1'b0;
    for (int n = 0; n < 10 && !replay_valid; n++) begin
      step();
    end
    check("recheck after the metadata fill", replay_valid && replay_entry == first);
    replay_accept = 1'b1;
    step();
    replay_accept = 1'b0;
    check_result(first, 1'b1, 1'b0, 1'b1, 3'd2);
    take_drain(10, found, word, mask, data, way);
    check("store drains after its recheck", found && way == 3'd2);
    wait_empty(10);

    // A fill between the tag compare and the check result is kept by the
    // entry: the store needs no miss request, and a metadata fill in that
    // window sends it straight back for its recheck.
    allocate(1'b0, ADDRESS_A, 2'd3, 64'h9999, first);
    fill_done_valid = 1'b1;
    fill_done_line  = ADDRESS_A[39:6];
    fill_done_way   = 3'd6;
    step();
    fill_done_meta  = 1'b1;
    fill_done_line  = {4'h0, ADDRESS_A[39:10]};
    step();
    fill_done_valid = 1'b0;
    fill_done_meta  = 1'b0;
    check_valid        = 1'b1;
    check_entry        = first;
    check_pass         = 1'b0;
    check_drop         = 1'b0;
    check_meta_missing = 1'b1;
    step();
    check_valid        = 1'b0;
    check_meta_missing = 1'b0;
    for (int n = 0; n < 10 && !replay_valid; n++) begin
      check("no metadata request after a fill in the window", !miss_valid);
      step();
    end
    check("recheck without a metadata request", replay_valid && replay_entry == first);
    replay_accept = 1'b1;
    step();
    replay_accept = 1'b0;
    check_result(first, 1'b1, 1'b0, 1'b0, 3'd0);
    take_drain(10, found, word, mask, data, way);
    check("store drains into the way filled before its check", found && way == 3'd6);
    for (int n = 0; n < 4; n++) begin
      check("no data request after a fill in the window", !miss_valid);
      step();
    end
    wait_empty(10);

    // ------------------------------------------------------------------------
    // Ready falls with room left for the ops in flight
    // ------------------------------------------------------------------------
    full = 0;
    while (alloc_ready && full < SQ_DEPTH) begin
      allocate(1'b0, ADDRESS_A + 40'(8 * (full % 8)), 2'd3, 64'(full), first);
      full++;
    end
    check("ready falls before the queue is full", !alloc_ready && full <= SQ_DEPTH - 3);
    repeat (3) begin
      allocate(1'b0, ADDRESS_A, 2'd3, 64'h9, first);
    end
    check("the ops in flight still fit", !empty);

    if (errors == 0) begin
      $display("PASS lsu_store_queue_tb");
    end else begin
      $display("FAIL lsu_store_queue_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL lsu_store_queue_tb: watchdog");
    $finish;
  end

endmodule
