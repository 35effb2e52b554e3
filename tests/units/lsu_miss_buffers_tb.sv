// ============================================================================
// lsu_miss_buffers_tb.sv  --  unit test of the miss buffers and L2 link
// ============================================================================
module lsu_miss_buffers_tb;

  import lsu_pkg::*;

  localparam int MARK_BITS = 6;

  logic clk = 1'b0;
  logic reset;
  logic scan_en = 1'b0;

  logic                                 cfg_check_enable;
  logic [39:12]                         cfg_shadow_base;
  logic [15:0]                          cfg_asid;
  logic [1:0]                           load_done_valid;
  logic [1:0]                           load_wait_valid;
  logic [1:0]                           load_replay;
  logic [1:0][SLOT_BITS-1:0]            load_slot;
  logic [1:0]                           load_data_miss;
  logic [1:0]                           load_meta_miss;
  logic [1:0][7:0]                      load_id;
  logic [1:0][43:0]                     load_va;
  logic [1:0][39:0]                     load_pa;
  logic [1:0][39:6]                     load_sa_line;
  logic [1:0][1:0]                      load_size;
  logic [1:0]                           load_signed;
  logic [1:0][MARK_BITS-1:0]            load_mark;
  logic [1:0]                           load_data_valid;
  logic [1:0][63:0]                     load_data;
  logic [1:0]                           load_meta_valid;
  logic [1:0][7:0]                      load_meta;
  logic [1:0]                           replay_valid;
  logic [1:0][SLOT_BITS-1:0]            replay_slot;
  logic [1:0][7:0]                      replay_id;
  logic [1:0][43:0]                     replay_va;
  logic [1:0][39:0]                     replay_pa;
  logic [1:0][1:0]                      replay_size;
  logic [1:0]                           replay_signed;
  logic [1:0][MARK_BITS-1:0]            replay_mark;
  logic [1:0]                           replay_data_valid;
  logic [1:0][63:0]                     replay_data;
  logic [1:0]                           replay_meta_valid;
  logic [1:0][7:0]                      replay_meta;
  logic [1:0]                           replay_error;
  logic [1:0]                           replay_accept;
  logic [4:0]                           slot_free;
  logic [WAIT_SLOTS-1:0]                slot_valid;
  logic [WAIT_SLOTS-1:0][MARK_BITS-1:0] slot_mark;
  logic [WAIT_SLOTS-1:0][39:3]          slot_word;
  logic [WAIT_SLOTS-1:0][7:0]           slot_mask;
  logic [WAIT_SLOTS-1:0][43:4]          slot_granule;
  logic                                 sq_miss_valid;
  logic                                 sq_miss_meta;
  logic [33:0]                          sq_miss_line;
  logic [39:6]                          sq_miss_sa_line;
  logic                                 sq_miss_head;
  logic                                 sq_miss_accept;
  logic                                 drain_valid;
  logic                                 drain_grant;
  logic                                 drain_meta;
  logic [5:0]                           drain_row;
  logic [2:0]                           drain_way;
  logic [36:0]                          drain_word;
  logic [63:0]                          drain_data;
  logic [7:0]                           drain_mask;
  logic                                 bank_valid;
  logic                                 bank_meta;
  logic                                 bank_write;
  logic [7:0]                           bank_mask;
  logic [5:0]                           bank_row;
  logic [2:0]                           bank_way;
  logic [7:0][63:0]                     bank_data;
  logic                                 bank_grant;
  logic                                 bank_read_valid;
  logic [7:0][63:0]                     bank_read_data;
  logic                                 tag_valid;
  logic                                 tag_data;
  logic                                 tag_meta;
  logic                                 tag_write;
  logic [5:0]                           tag_set;
  logic [2:0]                           tag_data_way;
  logic [1:0]                           tag_meta_way;
  logic [27:0]                          tag_data_tag;
  logic [43:0]                          tag_meta_tag;
  logic                                 tag_done;
  logic [255:0]                         tag_data_row;
  logic [255:0]                         tag_meta_row;
  logic [SETS-1:0][DATA_WAYS-1:0]       data_valid;
  logic [SETS-1:0][META_WAYS-1:0]       meta_valid;
  logic                                 evict_valid;
  logic                                 evict_meta;
  logic [5:0]                           evict_set;
  logic [2:0]                           evict_way;
  logic                                 fill_done_valid;
  logic                                 fill_done_meta;
  logic [33:0]                          fill_done_line;
  logic [2:0]                           fill_done_way;
  logic                                 fill_done_error;
  logic                                 flush_request;
  logic                                 flush_invalidate_meta;
  logic                                 flush_data;
  logic                                 flush_done;
  logic                                 idle;
  logic                                 binv_enable;
  logic                                 l2_req_valid;
  logic [2:0]                           l2_req_id;
  logic [39:6]                          l2_req_addr;
  logic                                 l2_req_ready;
  logic                                 l2_binv_valid;
  logic [39:6]                          l2_binv_addr;
  logic                                 l2_binv_ready;
  logic                                 l2_fill_valid;
  logic [2:0]                           l2_fill_id;
  logic                                 l2_fill_beat;
  logic                                 l2_fill_error;
  logic [255:0]                         l2_fill_data;
  logic                                 l2_fill_credit;
  logic                                 l2_wb_valid;
  logic [1:0]                           l2_wb_kind;
  logic [39:6]                          l2_wb_addr;
  logic                                 l2_wb_beat;
  logic [255:0]                         l2_wb_data;
  logic                                 l2_wb_credit;

  int errors = 0;
  int cycle  = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  lsu_miss_buffers #(
    .MARK_BITS (MARK_BITS)
  ) dut (.*);

  task automatic check(string what, logic condition);
    if (!condition) begin
      $error("cycle %0d: %s", cycle, what);
      errors++;
    end
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  // ==========================================================================
  // Tag macros: request seen in cycle a, rows and done in a+3, write at its end
  // ==========================================================================
  logic [SETS-1:0][DATA_WAYS-1:0][27:0] data_tags;
  logic [SETS-1:0][META_WAYS-1:0][43:0] meta_tags;
  int                                   tag_age;

  always_comb begin
    tag_done     = tag_valid && (tag_age == 3);
    tag_data_row = '0;
    tag_meta_row = '0;
    for (int w = 0; w < DATA_WAYS; w++) begin
      tag_data_row[w*32 +: 28] = data_tags[tag_set][w];
    end
    for (int w = 0; w < META_WAYS; w++) begin
      tag_meta_row[w*64 +: 44] = meta_tags[tag_set][w];
    end
  end

  always @(posedge clk) begin
    if (reset || !tag_valid || tag_done) begin
      tag_age <= 0;
    end else begin
      tag_age <= tag_age + 1;
    end
    if (tag_done && tag_write) begin
      if (tag_data) begin
        data_tags[tag_set][tag_data_way] <= tag_data_tag;
      end
      if (tag_meta) begin
        meta_tags[tag_set][tag_meta_way] <= tag_meta_tag;
      end
    end
  end

  // ==========================================================================
  // Banks: granted at once, reads back four cycles later
  // ==========================================================================
  logic [1:0][SETS-1:0][DATA_WAYS-1:0][7:0][63:0] line_store;
  logic [3:0]                                     read_pipe;
  logic [3:0][7:0][63:0]                          read_data_pipe;

  assign bank_grant      = bank_valid;
  assign bank_read_valid = read_pipe[3];
  assign bank_read_data  = read_data_pipe[3];

  always @(posedge clk) begin
    read_pipe      <= {read_pipe[2:0], bank_valid && !bank_write};
    read_data_pipe <= {read_data_pipe[2:0], line_store[bank_meta][bank_row][bank_way]};
    if (bank_valid && bank_write) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_mask[b]) begin
          line_store[bank_meta][bank_row][bank_way][b] <= bank_data[b];
        end
      end
    end
    if (drain_valid && drain_grant) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (drain_mask[lane]) begin
          line_store[drain_meta][drain_row][drain_way][drain_word[2:0]][lane*8 +: 8] <= drain_data[lane*8 +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // L2: memory image, fills after a delay, write-back beats and credits
  // ==========================================================================
  logic [511:0] memory [logic [33:0]];
  int           fill_delay = 6;
  int           requests_seen;
  logic [33:0]  request_line [8];
  int           request_due  [8];
  logic [7:0]   request_open;
  logic [7:0]   request_poisoned;
  int           beat_sent    [8];
  int           fill_credits;
  int           credits_back;
  bit           hold_wb_credits;
  int           wb_credit_owed;
  int           wb_beats_seen;
  logic [1:0]   last_wb_kind;
  logic [39:6]  last_wb_addr;
  logic [511:0] last_wb_line;
  int           wb_lines_seen;
  logic [33:0]  watch_line;
  bit           watch_hit;

  function automatic logic [511:0] line_value(logic [33:0] line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return {8{30'h0, line}};
  endfunction

  assign l2_req_ready = 1'b1;

  always @(posedge clk) begin
    if (reset) begin
      request_open     <= '0;
      request_poisoned <= '0;
      fill_credits     <= 4;
      credits_back     <= 0;
      wb_credit_owed   <= 0;
      wb_beats_seen    <= 0;
      wb_lines_seen    <= 0;
      requests_seen    <= 0;
      l2_fill_valid    <= 1'b0;
      l2_wb_credit     <= 1'b0;
    end else begin
      if (l2_req_valid && l2_req_ready) begin
        request_open[l2_req_id] <= 1'b1;
        request_line[l2_req_id] <= l2_req_addr;
        request_due[l2_req_id]  <= cycle + fill_delay;
        beat_sent[l2_req_id]    <= 0;
        requests_seen           <= requests_seen + 1;
        if (l2_req_addr == watch_line) begin
          watch_hit = 1'b1;
        end
      end

      // one beat a cycle while a credit is held
      l2_fill_valid <= 1'b0;
      begin
        bit sent;
        sent = 0;
        for (int id = 0; id < 8; id++) begin
          if (!sent && request_open[id] && cycle >= request_due[id] && fill_credits > 0) begin
            sent          = 1;
            l2_fill_valid <= 1'b1;
            l2_fill_id    <= 3'(id);
            l2_fill_beat  <= beat_sent[id][0];
            l2_fill_error <= request_poisoned[id];
            l2_fill_data  <= line_value(request_line[id])[beat_sent[id]*256 +: 256];
            beat_sent[id] <= beat_sent[id] + 1;
            if (beat_sent[id] == 1) begin
              request_open[id] <= 1'b0;
            end
          end
        end
        fill_credits <= fill_credits - int'(sent) + int'(l2_fill_credit);
      end
      credits_back <= credits_back + int'(l2_fill_credit);

      // write-back beats are taken at once, credits go back unless held
      if (l2_wb_valid) begin
        wb_beats_seen <= wb_beats_seen + 1;
        last_wb_kind  <= l2_wb_kind;
        last_wb_addr  <= l2_wb_addr;
        last_wb_line[l2_wb_beat*256 +: 256] <= l2_wb_data;
        if (l2_wb_kind != 2'd2 && l2_wb_beat) begin
          memory[l2_wb_addr] = {l2_wb_data, last_wb_line[255:0]};
        end
        if (l2_wb_kind == 2'd2 || l2_wb_beat) begin
          wb_lines_seen <= wb_lines_seen + 1;
        end
      end
      l2_wb_credit <= !hold_wb_credits && ((wb_credit_owed + int'(l2_wb_valid)) > 0);
      wb_credit_owed <= wb_credit_owed + int'(l2_wb_valid)
                      - int'(!hold_wb_credits && ((wb_credit_owed + int'(l2_wb_valid)) > 0));
    end
  end

  // ==========================================================================
  // Fill data register gate
  // ==========================================================================
  // The L2 sends a fill beat only for a request it has accepted, and a fill
  // stays open until the credit of its second beat is back, which the block
  // returns only after the line is installed or dropped. The gate of the
  // fill data register may therefore be open only while a fill is open. The
  // enable has no effect at the pins, so it is watched inside the unit.
  int fills_opened;
  int fills_closed;
  bit beats_uncredited [$];

  always @(posedge clk) begin
    if (reset) begin
      fills_opened = 0;
      fills_closed = 0;
      beats_uncredited.delete();
    end else begin
      if (l2_fill_credit) begin
        if (beats_uncredited.size() == 0) begin
          check("fill credit with no beat to answer", 1'b0);
        end else if (beats_uncredited.pop_front()) begin
          fills_closed++;
        end
      end
      if (l2_fill_valid) begin
        beats_uncredited.push_back(l2_fill_beat);
      end
      if (l2_req_valid && l2_req_ready) begin
        fills_opened++;
      end
    end
  end

  always @(negedge clk) begin
    if (!reset && dut.fill_expected && fills_opened == fills_closed) begin
      check("fill data gate open with no fill open", 1'b0);
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  task automatic idle_inputs();
    load_done_valid = '0;
    load_wait_valid = '0;
    load_replay     = '0;
    load_slot       = '0;
    load_data_miss  = '0;
    load_meta_miss  = '0;
    load_id         = '0;
    load_va         = '0;
    load_pa         = '0;
    load_sa_line    = '0;
    load_size       = '0;
    load_signed     = '0;
    load_mark       = '0;
    load_data_valid = '0;
    load_data       = '0;
    load_meta_valid = '0;
    load_meta       = '0;
    replay_accept   = '0;
    sq_miss_valid   = 1'b0;
    sq_miss_meta    = 1'b0;
    sq_miss_line    = '0;
    sq_miss_sa_line = '0;
    sq_miss_head    = 1'b0;
    drain_valid     = 1'b0;
    drain_grant     = 1'b0;
    drain_meta      = 1'b0;
    drain_row       = '0;
    drain_way       = '0;
    drain_word      = '0;
    drain_data      = '0;
    drain_mask      = '0;
    flush_request   = 1'b0;
    flush_invalidate_meta = 1'b0;
    flush_data      = 1'b0;
    l2_binv_valid   = 1'b0;
    l2_binv_addr    = '0;
    hold_wb_credits = 1'b0;
  endtask

  // a first-pass load that missed its data line (metadata captured)
  task automatic load_miss(input logic [39:0] pa, input logic [7:0] id);
    load_wait_valid[0] = 1'b1;
    load_replay[0]     = 1'b0;
    load_data_miss[0]  = 1'b1;
    load_meta_miss[0]  = 1'b0;
    load_id[0]         = id;
    load_va[0]         = {4'h0, pa};
    load_pa[0]         = pa;
    load_sa_line[0]    = '0;
    load_size[0]       = 2'd3;
    load_mark[0]       = 6'd9;
    load_data_valid[0] = 1'b0;
    load_meta_valid[0] = 1'b1;
    load_meta[0]       = 8'h90;
    step();
    load_wait_valid[0] = 1'b0;
  endtask

  // the store queue asks for a line and waits until it is taken
  task automatic sq_miss(input logic meta, input logic [33:0] line, input logic [39:6] physical);
    sq_miss_valid   = 1'b1;
    sq_miss_meta    = meta;
    sq_miss_line    = line;
    sq_miss_sa_line = physical;
    sq_miss_head    = 1'b1;
    for (int n = 0; n < 50 && !sq_miss_accept; n++) begin
      step();
    end
    check("store queue miss taken", sq_miss_accept);
    step();
    sq_miss_valid = 1'b0;
  endtask

  // waits for the fill_done pulse of a line; returns its way
  task automatic wait_fill(input logic [33:0] line, input int limit, output logic found, output logic [2:0] way,
                           output logic error);
    found = 1'b0;
    for (int n = 0; n < limit && !found; n++) begin
      if (fill_done_valid && fill_done_line == line) begin
        found = 1'b1;
        way   = fill_done_way;
        error = fill_done_error;
      end
      step();
    end
  endtask

  task automatic make_dirty(input logic meta, input logic [5:0] set, input logic [2:0] way,
                            input logic [2:0] word, input logic [63:0] value);
    drain_valid = 1'b1;
    drain_grant = 1'b1;
    drain_meta  = meta;
    drain_row   = set;
    drain_way   = way;
    drain_word  = {31'd0, set, word};
    drain_data  = value;
    drain_mask  = 8'hff;
    step();
    drain_valid = 1'b0;
    drain_grant = 1'b0;
  endtask

  task automatic wait_wb_lines(input int count, input int limit);
    for (int n = 0; n < limit && wb_lines_seen < count; n++) begin
      step();
    end
  endtask

  task automatic wait_idle(input int limit);
    for (int n = 0; n < limit && !idle; n++) begin
      step();
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  localparam logic [5:0] SET = 6'd9;

  function automatic logic [33:0] data_line(int page);
    return {28'h4000_100 + 28'(page), SET};
  endfunction

  logic       found;
  logic [2:0] way;
  logic       error;
  logic [2:0] ways [9];
  int         lines_before;

  initial begin
    idle_inputs();
    cfg_check_enable = 1'b1;
    cfg_shadow_base  = 28'h0008000;
    cfg_asid         = 16'h0011;
    binv_enable      = 1'b1;
    data_tags        = '0;
    meta_tags        = '0;
    line_store       = '0;
    read_pipe        = '0;
    reset            = 1'b1;
    repeat (3) step();
    reset = 1'b0;
    repeat (2) step();
    check("idle after reset", idle && slot_free == 5'd16 && !l2_req_valid && !l2_wb_valid);
    check("back-invalidates taken after reset", l2_binv_ready);

    // ------------------------------------------------------------------------
    // Load miss: request, two beats, valid after the tag write, replay with
    // the word captured from its beat, credits back in beat order
    // ------------------------------------------------------------------------
    load_miss({data_line(0), 6'h28}, 8'h41);
    step();
    check("slot taken", slot_valid != '0 && slot_free == 5'd15);
    wait_fill(data_line(0), 100, found, way, error);
    check("fill done", found && !error);
    ways[0] = way;
    check("line valid after its fill", data_valid[SET][way]);
    check("tag written", data_tags[SET][way] == data_line(0)[33:6]);
    for (int n = 0; n < 10 && !replay_valid[0]; n++) begin
      step();
    end
    check("replay offered on its pipe", replay_valid[0] && replay_id[0] == 8'h41);
    check("word captured from the fill beat", replay_data_valid[0]
          && replay_data[0] == line_value(data_line(0))[5*64 +: 64]);
    check("metadata byte kept", replay_meta_valid[0] && replay_meta[0] == 8'h90);
    replay_accept[0] = 1'b1;
    step();
    replay_accept[0]   = 1'b0;
    load_done_valid[0] = 1'b1;
    load_replay[0]     = 1'b1;
    load_slot[0]       = replay_slot[0];
    step();
    load_done_valid[0] = 1'b0;
    load_replay[0]     = 1'b0;
    step();
    check("slot free after the load is done", slot_free == 5'd16);
    check("both fill credits back", credits_back == 2);

    // ------------------------------------------------------------------------
    // Fill the set, dirty every way, then a ninth line: the dirty victim is
    // written back with its data and address before the new line comes in
    // ------------------------------------------------------------------------
    for (int page = 1; page < 8; page++) begin
      sq_miss(1'b0, data_line(page), '0);
      wait_fill(data_line(page), 100, found, ways[page], error);
      check("set filling", found);
    end
    check("eight ways valid", data_valid[SET] == 8'hff);
    for (int page = 0; page < 8; page++) begin
      make_dirty(1'b0, SET, ways[page], 3'd2, 64'hd000 + 64'(page));
    end
    // write-back credits are held from here, so the victim's stay out
    hold_wb_credits = 1'b1;
    lines_before    = wb_lines_seen;
    sq_miss(1'b0, data_line(8), '0);
    wait_fill(data_line(8), 200, found, ways[8], error);
    check("ninth line filled", found);
    check("one victim written back", wb_lines_seen == lines_before + 1 && last_wb_kind == 2'd0);
    begin
      int victim_page;
      victim_page = -1;
      for (int page = 0; page < 8; page++) begin
        if (ways[page] == ways[8]) begin
          victim_page = page;
        end
      end
      check("victim address is the old line of the way", victim_page >= 0
            && last_wb_addr == data_line(victim_page));
      check("victim data carries the store", victim_page >= 0
            && memory[data_line(victim_page)][2*64 +: 64] == 64'hd000 + 64'(victim_page));

      // ----------------------------------------------------------------------
      // The victim line is asked for again while its write-back credits are
      // held: no request until they return
      // ----------------------------------------------------------------------
      watch_line = data_line(victim_page);
      watch_hit  = 1'b0;
      sq_miss(1'b0, data_line(victim_page), '0);
      repeat (60) step();
      check("no request for a line whose write-back is not credited", !watch_hit);
      hold_wb_credits = 1'b0;
      wait_fill(data_line(victim_page), 200, found, way, error);
      check("line fetched again after the credits", found && watch_hit);
      check("fetched copy holds the written-back store",
            line_store[0][SET][way][2] == 64'hd000 + 64'(victim_page));
    end
    wait_idle(200);

    // ------------------------------------------------------------------------
    // Back-invalidates: clean line answered empty, dirty line with data
    // ------------------------------------------------------------------------
    lines_before = wb_lines_seen;
    for (int n = 0; n < 5 && !l2_binv_ready; n++) begin
      step();
    end
    l2_binv_valid = 1'b1;
    l2_binv_addr  = data_line(3) ^ 34'h4000;
    step();
    l2_binv_valid = 1'b0;
    wait_wb_lines(lines_before + 1, 100);
    check("line not held: empty answer", wb_lines_seen == lines_before + 1 && last_wb_kind == 2'd2);

    begin
      int held_page;
      held_page = -1;
      for (int page = 0; page < 9; page++) begin
        for (int w = 0; w < 8; w++) begin
          if (data_valid[SET][w] && data_tags[SET][w] == data_line(page)[33:6]) begin
            held_page = page;
            way       = 3'(w);
          end
        end
      end
      make_dirty(1'b0, SET, way, 3'd7, 64'hb1b1);
      lines_before = wb_lines_seen;
      for (int n = 0; n < 20 && !l2_binv_ready; n++) begin
        step();
      end
      l2_binv_valid = 1'b1;
      l2_binv_addr  = data_line(held_page);
      step();
      l2_binv_valid = 1'b0;
      wait_wb_lines(lines_before + 1, 100);
      check("dirty line answered with its data", wb_lines_seen == lines_before + 1 && last_wb_kind == 2'd1
            && memory[data_line(held_page)][7*64 +: 64] == 64'hb1b1);
      step();
      check("line dropped by the back-invalidate", !data_valid[SET][way]);
    end

    // ------------------------------------------------------------------------
    // A back-invalidate for a miss with no beat yet is answered at once
    // ------------------------------------------------------------------------
    fill_delay = 60;
    lines_before     = wb_lines_seen;
    sq_miss(1'b0, {28'h4000_200, SET}, '0);
    for (int n = 0; n < 40 && !l2_req_valid; n++) begin
      step();
    end
    step();
    for (int n = 0; n < 20 && !l2_binv_ready; n++) begin
      step();
    end
    l2_binv_valid = 1'b1;
    l2_binv_addr  = {28'h4000_200, SET};
    step();
    l2_binv_valid = 1'b0;
    wait_wb_lines(lines_before + 1, 40);
    check("answered empty lines_before the fill", wb_lines_seen == lines_before + 1 && last_wb_kind == 2'd2
          && credits_back < 40);
    wait_fill({28'h4000_200, SET}, 200, found, way, error);
    check("fill follows the answer", found && !error);
    fill_delay = 6;
    wait_idle(200);

    // ------------------------------------------------------------------------
    // Fill error: nothing installed, the load replays with the error
    // ------------------------------------------------------------------------
    request_poisoned = '1;
    load_miss({28'h4000_300, SET, 6'h00}, 8'h52);
    wait_fill({28'h4000_300, SET}, 100, found, way, error);
    check("error reported with the fill", found && error);
    check("nothing installed", !(data_valid[SET][way] && data_tags[SET][way] == 28'h4000_300));
    for (int n = 0; n < 10 && !replay_valid[0]; n++) begin
      step();
    end
    check("replay carries the error", replay_valid[0] && replay_error[0]);
    request_poisoned = '0;
    replay_accept[0] = 1'b1;
    step();
    replay_accept[0]   = 1'b0;
    load_done_valid[0] = 1'b1;
    load_replay[0]     = 1'b1;
    load_slot[0]       = replay_slot[0];
    step();
    load_done_valid[0] = 1'b0;
    load_replay[0]     = 1'b0;
    wait_idle(100);

    // ------------------------------------------------------------------------
    // Alias: a metadata miss for a line held dirty in the data cache writes
    // the data copy back lines_before it asks for the line
    // ------------------------------------------------------------------------
    begin
      logic [33:0] meta_line;
      logic [39:6] physical;
      int          held_page;
      held_page = -1;
      for (int page = 0; page < 9; page++) begin
        for (int w = 0; w < 8; w++) begin
          if (data_valid[SET][w] && data_tags[SET][w] == data_line(page)[33:6]) begin
            held_page = page;
            way       = 3'(w);
          end
        end
      end
      physical  = data_line(held_page);
      meta_line = {physical[39:12] - cfg_shadow_base, SET};
      make_dirty(1'b0, SET, way, 3'd4, 64'ha11a5);
      lines_before = wb_lines_seen;
      sq_miss(1'b1, meta_line, physical);
      wait_fill(meta_line, 200, found, way, error);
      check("metadata line filled", found && meta_valid[SET][way[1:0]]);
      check("data copy written back first", wb_lines_seen >= lines_before + 1
            && memory[physical][4*64 +: 64] == 64'ha11a5);
      for (int w = 0; w < 8; w++) begin
        check("one copy of the line in the block",
              !(data_valid[SET][w] && data_tags[SET][w] == physical[39:12]));
      end

      // ----------------------------------------------------------------------
      // Flush: the dirty metadata line is written back and dropped
      // ----------------------------------------------------------------------
      make_dirty(1'b1, SET, way, 3'd0, 64'h8c8c);
      wait_idle(100);
      lines_before                = wb_lines_seen;
      flush_request         = 1'b1;
      flush_invalidate_meta = 1'b1;
      for (int n = 0; n < 400 && !flush_done; n++) begin
        step();
      end
      check("flush done", flush_done);
      flush_request         = 1'b0;
      flush_invalidate_meta = 1'b0;
      check("dirty metadata line written back", wb_lines_seen == lines_before + 1 && last_wb_addr == physical
            && memory[physical][63:0] == 64'h8c8c);
      check("metadata cache empty", meta_valid == '0);
      check("data cache kept", data_valid[SET] != '0);
    end

    // ------------------------------------------------------------------------
    // A load waiting on its metadata line captures its byte from the fill;
    // the line's address is the shadow page sum of the load's own address
    // ------------------------------------------------------------------------
    begin
      logic [43:0] va;
      logic [39:6] physical;
      va       = {28'h0000123, 6'd20, 10'h298};
      physical = {va[43:16] + cfg_shadow_base, va[15:10]};
      watch_line = physical;
      watch_hit  = 1'b0;
      // every byte of the line differs, so a wrong word or byte shows
      for (int i = 0; i < 64; i++) begin
        memory[physical][i*8 +: 8] = 8'(8'h40 + i);
      end
      load_wait_valid[1] = 1'b1;
      load_replay[1]     = 1'b0;
      load_data_miss[1]  = 1'b0;
      load_meta_miss[1]  = 1'b1;
      load_id[1]         = 8'h63;
      load_va[1]         = va;
      load_pa[1]         = {28'h4000_777, va[11:0]};
      load_sa_line[1]    = physical;
      load_size[1]       = 2'd0;
      load_mark[1]       = 6'd3;
      load_data_valid[1] = 1'b1;
      load_data[1]       = 64'h0123_4567_89ab_cdef;
      load_meta_valid[1] = 1'b0;
      step();
      load_wait_valid[1] = 1'b0;
      load_meta_miss[1]  = 1'b0;
      wait_fill(va[43:10], 200, found, way, error);
      check("metadata line filled", found && !error && meta_valid[20][way[1:0]]);
      check("metadata line fetched at its shadow address", watch_hit);
      for (int n = 0; n < 10 && !replay_valid[1]; n++) begin
        step();
      end
      check("replay offered on pipe 1", replay_valid[1] && replay_id[1] == 8'h63);
      check("metadata byte captured from its beat", replay_meta_valid[1]
            && replay_meta[1] == line_value(physical)[va[9:4]*8 +: 8]);
      check("word kept", replay_data_valid[1] && replay_data[1] == 64'h0123_4567_89ab_cdef);
      replay_accept[1] = 1'b1;
      step();
      replay_accept[1]   = 1'b0;
      load_done_valid[1] = 1'b1;
      load_replay[1]     = 1'b1;
      load_slot[1]       = replay_slot[1];
      step();
      load_done_valid[1] = 1'b0;
      load_replay[1]     = 1'b0;
      wait_idle(100);
    end

    // ------------------------------------------------------------------------
    // Data flush: every dirty data line is written back at its own address,
    // then the data cache is empty
    // ------------------------------------------------------------------------
    begin
      logic [2:0]  dirty_ways [2];
      logic [33:0] dirty_lines [2];
      int          count;
      count = 0;
      for (int w = 0; w < 8 && count < 2; w++) begin
        if (data_valid[SET][w]) begin
          dirty_ways[count]  = 3'(w);
          dirty_lines[count] = {data_tags[SET][w], SET};
          count++;
        end
      end
      check("two data lines held", count == 2);
      make_dirty(1'b0, SET, dirty_ways[0], 3'd1, 64'hf1f1);
      make_dirty(1'b0, SET, dirty_ways[1], 3'd6, 64'hf2f2);
      wait_idle(100);
      lines_before  = wb_lines_seen;
      flush_request = 1'b1;
      flush_data    = 1'b1;
      for (int n = 0; n < 600 && !flush_done; n++) begin
        step();
      end
      check("data flush done", flush_done);
      flush_request = 1'b0;
      flush_data    = 1'b0;
      check("dirty data lines written back", wb_lines_seen >= lines_before + 2
            && memory[dirty_lines[0]][1*64 +: 64] == 64'hf1f1
            && memory[dirty_lines[1]][6*64 +: 64] == 64'hf2f2);
      check("data cache empty", data_valid == '0);
    end

    if (errors == 0) begin
      $display("PASS lsu_miss_buffers_tb");
    end else begin
      $display("FAIL lsu_miss_buffers_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL lsu_miss_buffers_tb: watchdog");
    $finish;
  end

endmodule
