// ============================================================================
// lsu_store_queue.sv  --  store and metadata-update queue
// ============================================================================
module lsu_store_queue
  import lsu_pkg::*;
#(
  parameter int SQ_DEPTH  = 10,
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

  // ==========================================================================
  // Sizes and helpers
  // ==========================================================================
  localparam int INDEX_BITS = MARK_BITS - 1;
  localparam int COMBINE    = 8;
  localparam int RUN_BITS   = $clog2(COMBINE + 1);
  localparam int COUNT_BITS = $clog2(SQ_DEPTH + 1);

  // Ops that can still arrive after alloc_ready is sampled low: the one in
  // the input register, the one on the pins and the one accepted with the
  // last high value, plus the spare entry.
  localparam int ALLOC_MARGIN = 4;

  localparam logic [1:0] STATUS_PENDING = 2'd0;
  localparam logic [1:0] STATUS_RECHECK = 2'd1;
  localparam logic [1:0] STATUS_PASSED  = 2'd2;
  localparam logic [1:0] STATUS_DROPPED = 2'd3;

  typedef logic [MARK_BITS-1:0]  mark_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // Mark a fixed number of entries on, at most COMBINE. Every call passes a
  // constant amount, so each is a small table on the mark's bits.
  function automatic mark_t mark_plus(mark_t mark, int unsigned amount);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, mark[INDEX_BITS-1:0]} + (INDEX_BITS + 1)'(amount);
    if (sum >= (INDEX_BITS + 1)'(SQ_DEPTH)) begin
      sum = sum - (INDEX_BITS + 1)'(SQ_DEPTH);
      return {~mark[MARK_BITS-1], sum[INDEX_BITS-1:0]};
    end
    return {mark[MARK_BITS-1], sum[INDEX_BITS-1:0]};
  endfunction

  // Mark a counted number of entries on: every sum is formed beside the
  // count, which then only selects one.
  function automatic mark_t mark_step(mark_t mark, logic [RUN_BITS-1:0] amount);
    mark_t result;
    result = mark;
    for (int step = 1; step <= COMBINE; step++) begin
      if (amount == RUN_BITS'(step)) begin
        result = mark_plus(mark, step);
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] merge_lanes(logic [63:0] old_word, logic [63:0] new_word,
                                              logic [7:0] lanes);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[lane*8 +: 8] = lanes[lane] ? new_word[lane*8 +: 8] : old_word[lane*8 +: 8];
    end
    return result;
  endfunction

  function automatic index_t index_of(mark_t mark);
    return mark[INDEX_BITS-1:0];
  endfunction

  // Entry older than a mark: same lap and lower index, or previous lap and
  // an index at or above the mark's.
  function automatic logic older_than(logic entry_wrap, int unsigned entry_index, mark_t mark);
    if (entry_wrap == mark[MARK_BITS-1]) begin
      return entry_index < mark[INDEX_BITS-1:0];
    end
    return entry_index >= mark[INDEX_BITS-1:0];
  endfunction

  function automatic logic [7:0] lane_mask(logic [1:0] size, logic [2:0] offset);
    logic [7:0] bytes;
    bytes = 8'((16'd1 << (4'd1 << size)) - 16'd1);
    return bytes << offset;
  endfunction

  // A mark is live while the entry that it names is queued, or while it is
  // the tail itself. The queued entries are exactly the positions from the
  // head up to the tail, each at its index with the lap it was written on,
  // so no distance from the head is needed.
  function automatic logic mark_live(mark_t mark, logic [SQ_DEPTH-1:0] valid,
                                     logic [SQ_DEPTH-1:0] wrap, mark_t end_mark);
    logic queued;
    queued = 1'b0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (mark[INDEX_BITS-1:0] == index_t'(i)) begin
        queued = valid[i] && (wrap[i] == mark[MARK_BITS-1]);
      end
    end
    return queued || (mark == end_mark);
  endfunction

  // ==========================================================================
  // Entry state
  // ==========================================================================
  mark_t  head;
  mark_t  drain_base;

  // drain_base and head as one-hot entry selects
  logic [SQ_DEPTH-1:0] base_select;
  logic [SQ_DEPTH-1:0] head_select;

  // one-hot select moved on by a fixed number of entries
  function automatic logic [SQ_DEPTH-1:0] turn(logic [SQ_DEPTH-1:0] select, int unsigned amount);
    logic [SQ_DEPTH-1:0] result;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      result[(i + amount) % SQ_DEPTH] = select[i];
    end
    return result;
  endfunction

  logic [SQ_DEPTH-1:0]       entry_valid;
  logic [SQ_DEPTH-1:0]       entry_wrap;
  logic [SQ_DEPTH-1:0][1:0]  entry_status;
  logic [SQ_DEPTH-1:0]       entry_meta_wait;
  logic [SQ_DEPTH-1:0]       entry_has_way;
  logic [SQ_DEPTH-1:0][2:0]  entry_way;
  logic [SQ_DEPTH-1:0]       entry_requested;
  logic [SQ_DEPTH-1:0]       entry_refetch;
  logic [SQ_DEPTH-1:0]       entry_same_prev;
  logic [SQ_DEPTH-1:0]       entry_done;
  logic [SQ_DEPTH-1:0]       entry_dropped;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      entry_dropped[i] = entry_status[i] == STATUS_DROPPED;
    end
  end

  // written only at allocation, through one clock gate an entry
  logic [SQ_DEPTH-1:0]        entry_shadow;
  logic [SQ_DEPTH-1:0][43:0]  entry_va;
  logic [SQ_DEPTH-1:0][39:0]  entry_pa;
  logic [SQ_DEPTH-1:0][39:6]  entry_sa_line;
  logic [SQ_DEPTH-1:0][1:0]   entry_size;
  logic [SQ_DEPTH-1:0][63:0]  entry_data;
  logic [SQ_DEPTH-1:0][7:0]   entry_mask;

  // Word the entry writes (physical for a store, metadata for a shadow
  // write). It is stored in place of the physical address bits above the
  // offset, so a shadow write's physical address is not kept: neither its
  // drain nor its recheck reads it.
  logic [SQ_DEPTH-1:0][36:0]  entry_word;
  logic [SQ_DEPTH-1:0][33:0]  entry_meta_line;

  // ==========================================================================
  // Allocation
  // ==========================================================================
  logic [36:0] alloc_word;
  logic [2:0]  alloc_offset;
  logic [7:0]  alloc_mask;
  logic [63:0] alloc_lanes;
  logic        last_shadow;
  logic [36:0] last_word;
  logic        alloc_same_prev;

  assign alloc_word      = alloc_shadow ? alloc_va[43:7] : alloc_pa[39:3];
  assign alloc_offset    = alloc_shadow ? alloc_va[6:4] : alloc_pa[2:0];
  assign alloc_mask      = lane_mask(alloc_size, alloc_offset);
  assign alloc_lanes     = alloc_data << {alloc_offset, 3'b000};
  assign alloc_same_prev = (last_shadow == alloc_shadow) && (last_word == alloc_word);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_shadow <= 1'b0;
      last_word   <= '0;
    end else if (alloc_valid) begin
      last_shadow <= alloc_shadow;
      last_word   <= alloc_word;
    end
  end

  for (genvar i = 0; i < SQ_DEPTH; i++) begin : g_entry_payload
    logic write_enable;
    logic gated_clk;

    assign write_enable = alloc_valid && (tail[INDEX_BITS-1:0] == index_t'(i));

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic        shadow_q;
    logic [43:0] va_q;
    logic [36:0] word_q;
    logic [2:0]  offset_q;
    logic [39:12] sa_page_q;
    logic [1:0]  size_q;
    logic [63:0] data_q;
    logic [7:0]  mask_q;

    always_ff @(posedge gated_clk) begin
      shadow_q  <= alloc_shadow;
      va_q      <= alloc_va;
      word_q    <= alloc_word;
      offset_q  <= alloc_pa[2:0];
      sa_page_q <= alloc_sa_line[39:12];
      size_q    <= alloc_size;
      data_q    <= alloc_lanes;
      mask_q    <= alloc_mask;
    end

    assign entry_shadow[i]  = shadow_q;
    assign entry_va[i]        = va_q;
    assign entry_word[i]      = word_q;
    assign entry_pa[i]        = {word_q, offset_q};
    assign entry_meta_line[i] = va_q[43:10];
    assign entry_sa_line[i] = {sa_page_q, va_q[15:10]};
    assign entry_size[i]    = size_q;
    assign entry_data[i]    = data_q;
    assign entry_mask[i]    = mask_q;
  end

  // ==========================================================================
  // Line events seen by every entry
  // ==========================================================================
  logic [SQ_DEPTH-1:0] evict_hit;
  logic [SQ_DEPTH-1:0] fill_hit;
  logic [SQ_DEPTH-1:0] fill_meta_hit;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      evict_hit[i] = evict_valid && entry_valid[i] && entry_has_way[i]
                  && (entry_shadow[i] == evict_meta)
                  && (entry_word[i][8:3] == evict_set)
                  && (entry_way[i] == evict_way);
      fill_hit[i] = fill_done_valid && entry_valid[i]
                 && (entry_shadow[i] == fill_done_meta)
                 && (entry_word[i][36:3] == fill_done_line);
      fill_meta_hit[i] = fill_done_valid && fill_done_meta && entry_valid[i]
                      && (entry_meta_line[i] == fill_done_line);
    end
  end

  // ==========================================================================
  // Check results
  // ==========================================================================
  // A fill that lands after an entry's tag compare and before its check
  // result is held in the entry itself (has_way and way while it is not yet
  // checked, meta_filled for its metadata line), so the check needs no list
  // of recent fills. A recheck forgets the metadata fill, so that a line lost
  // again is asked for.
  index_t      check_index;
  logic        check_live;
  logic        check_shadow;
  logic [5:0]  check_set;
  logic        check_hit;
  logic [2:0]  check_way;
  logic        check_hit_now;

  assign check_index     = check_entry[INDEX_BITS-1:0];
  assign check_live      = check_valid && entry_valid[check_index]
                        && (entry_status[check_index] == STATUS_PENDING);
  assign check_shadow    = entry_shadow[check_index];
  assign check_set       = entry_word[check_index][8:3];
  assign check_hit       = check_shadow ? check_meta_hit : check_data_hit;
  assign check_way       = check_shadow ? {1'b0, check_meta_way} : check_data_way;

  // an evict in the result's own cycle clears its hit
  assign check_hit_now = check_hit
                      && !(evict_valid && (evict_meta == check_shadow)
                           && (evict_set == check_set) && (evict_way == check_way));

  // ==========================================================================
  // Miss requests, oldest entry first
  // ==========================================================================
  // Lines that many entries need in one set would evict each other for ever.
  // A metadata line for a check is therefore asked for only by the oldest
  // unchecked entry, and a data line lost to an evict is asked for again
  // only by the entry that drains next. The oldest unchecked entry is taken
  // from the previous cycle, and no request follows an accepted one at once,
  // so that the pick depends neither on the miss buffers' answer nor on a
  // second pick.
  logic [SQ_DEPTH-1:0] unchecked;
  logic [SQ_DEPTH-1:0] unchecked_low;
  logic [SQ_DEPTH-1:0] oldest_unchecked_next;
  logic [SQ_DEPTH-1:0] oldest_unchecked;
  logic [SQ_DEPTH-1:0] head_or_above;

  // first set bit of a vector, as a one-hot vector
  function automatic logic [SQ_DEPTH-1:0] first_of(logic [SQ_DEPTH-1:0] candidates);
    logic [SQ_DEPTH-1:0] result;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      result[i] = candidates[i] && ((i == 0) || !(|(candidates & SQ_DEPTH'((1 << i) - 1))));
    end
    return result;
  endfunction

  // oldest: lowest index at or above the head, else lowest index. Every
  // candidate is a valid entry, and a valid entry stands at or above the
  // head's index exactly when it was written on the head's lap, so the
  // compare is one bit against the head's lap.
  function automatic logic [SQ_DEPTH-1:0] oldest_of(logic [SQ_DEPTH-1:0] candidates,
                                                     logic [SQ_DEPTH-1:0] upper);
    return (|(candidates & upper)) ? first_of(candidates & upper) : first_of(candidates);
  endfunction

  function automatic index_t index_from(logic [SQ_DEPTH-1:0] one_hot);
    index_t result;
    result = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      result = result | ({INDEX_BITS{one_hot[i]}} & index_t'(i));
    end
    return result;
  endfunction

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      head_or_above[i] = entry_wrap[i] == head[MARK_BITS-1];
      unchecked[i]     = entry_valid[i]
                      && ((entry_status[i] == STATUS_PENDING) || (entry_status[i] == STATUS_RECHECK));
    end
    oldest_unchecked_next = oldest_of(unchecked, head_or_above);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_unchecked <= '0;
    end else begin
      oldest_unchecked <= oldest_unchecked_next;
    end
  end

  logic [SQ_DEPTH-1:0] needs_line;
  logic [SQ_DEPTH-1:0] needs_request;
  logic [SQ_DEPTH-1:0] request_pick;
  logic                request_found;
  logic                request_taken;
  index_t              request_index;
  logic                pick_meta;
  logic [33:0]         pick_line;
  logic [39:6]         pick_sa_line;

  assign request_taken = miss_valid && miss_accept;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      needs_line[i]    = entry_valid[i] && (entry_status[i] == STATUS_PASSED) && !entry_has_way[i];
      needs_request[i] = ((needs_line[i] && (!entry_refetch[i] || base_select[i]))
                          || (entry_valid[i] && entry_meta_wait[i] && oldest_unchecked[i]))
                      && !entry_requested[i];
    end
    request_found = |needs_request;
    request_pick  = oldest_of(needs_request, head_or_above);
    pick_meta     = 1'b0;
    pick_line     = '0;
    pick_sa_line  = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (request_pick[i]) begin
        pick_meta    = entry_shadow[i] || entry_meta_wait[i];
        pick_line    = (entry_shadow[i] || entry_meta_wait[i]) ? entry_meta_line[i] : entry_pa[i][39:6];
        pick_sa_line = entry_sa_line[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= request_found && !request_taken;
    end
  end

  always_ff @(posedge clk) begin
    miss_meta     <= pick_meta;
    miss_line     <= pick_line;
    miss_sa_line  <= pick_sa_line;
    miss_head     <= |(request_pick & head_select);
    request_index <= index_from(request_pick);
  end

  // ==========================================================================
  // Rechecks through the store pipe, oldest first
  // ==========================================================================
  logic [SQ_DEPTH-1:0] needs_recheck;
  logic [SQ_DEPTH-1:0] recheck_pick;
  logic                replay_load;
  logic                replay_clk;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      needs_recheck[i] = entry_valid[i] && (entry_status[i] == STATUS_RECHECK) && !entry_meta_wait[i]
                      && !(replay_valid && (replay_entry[INDEX_BITS-1:0] == index_t'(i)));
    end
    recheck_pick = oldest_of(needs_recheck, head_or_above);
  end

  assign replay_load = !replay_valid || replay_accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
    end else if (replay_load) begin
      replay_valid <= |needs_recheck;
    end
  end

  lsu_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_load),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_entry  <= '0;
    replay_shadow <= 1'b0;
    replay_va     <= '0;
    replay_pa     <= '0;
    replay_size   <= '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (recheck_pick[i]) begin
        replay_entry  <= {entry_wrap[i], index_t'(i)};
        replay_shadow <= entry_shadow[i];
        replay_va     <= entry_va[i];
        replay_pa     <= entry_pa[i];
        replay_size   <= entry_size[i];
      end
    end
  end

  // ==========================================================================
  // Drain selection
  // ==========================================================================
  // From drain_base, the next entries not yet sent to the banks: the head of
  // the run must have passed and hold its way, and up to COMBINE-1 following
  // entries to the same word join it. Dropped entries are skipped one a cycle.
  mark_t       [COMBINE-1:0] run_mark;
  index_t      [COMBINE-1:0] run_index;
  logic        [COMBINE-1:0] run_exists;
  logic        [COMBINE-1:0] run_ready;
  logic        [COMBINE-1:0][7:0] run_mask;
  logic [COUNT_BITS-1:0]     undrained;
  logic [36:0]               run_word;
  logic                      run_shadow;
  logic [2:0]                run_way;
  logic [COMBINE-1:0]        run_join;
  logic [COMBINE-1:0]        run_take;
  logic [COMBINE-1:0]        run_last;
  logic                      select_skip;
  logic                      select_valid;
  logic [RUN_BITS-1:0]       select_count;
  mark_t                     select_end;
  logic [SQ_DEPTH-1:0]       select_end_select;

  // The run's entries are selected by a one-hot copy of drain_base turned
  // by each position, so no index is decoded on the way to the slot compare.
  logic [COMBINE:0][SQ_DEPTH-1:0] run_select;
  logic [SQ_DEPTH-1:0]            entry_drainable;
  logic [COMBINE-1:0]             run_same_prev;

  always_comb begin
    undrained = COUNT_BITS'((tail[MARK_BITS-1] == drain_base[MARK_BITS-1])
                            ? (tail[INDEX_BITS-1:0] - drain_base[INDEX_BITS-1:0])
                            : (SQ_DEPTH + tail[INDEX_BITS-1:0] - drain_base[INDEX_BITS-1:0]));
    for (int i = 0; i < SQ_DEPTH; i++) begin
      entry_drainable[i] = entry_valid[i] && !entry_done[i] && (entry_status[i] == STATUS_PASSED)
                        && entry_has_way[i] && !evict_hit[i];
    end
    for (int k = 0; k <= COMBINE; k++) begin
      run_select[k] = turn(base_select, k);
    end
    run_word   = '0;
    run_shadow = 1'b0;
    run_way    = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      run_word   = run_word | ({37{base_select[i]}} & entry_word[i]);
      run_shadow = run_shadow | (base_select[i] && entry_shadow[i]);
      run_way    = run_way | ({3{base_select[i]}} & entry_way[i]);
    end
    for (int k = 0; k < COMBINE; k++) begin
      run_mark[k]      = mark_plus(drain_base, k);
      run_index[k]     = run_mark[k][INDEX_BITS-1:0];
      run_exists[k]    = (undrained > COUNT_BITS'(k)) && |(run_select[k] & entry_valid);
      run_ready[k]     = (undrained > COUNT_BITS'(k)) && |(run_select[k] & entry_drainable);
      run_same_prev[k] = |(run_select[k] & entry_same_prev);
      run_mask[k]      = '0;
      for (int i = 0; i < SQ_DEPTH; i++) begin
        run_mask[k] = run_mask[k] | ({8{run_select[k][i]}} & entry_mask[i]);
      end
    end
  end

  // A waiting load's mark goes stale once the head has passed it: every
  // entry left is younger, and the mark would alias one of them after a lap.
  // The state is kept per slot from the cycle the mark leaves the window,
  // and a slot that becomes valid starts afresh.
  logic [WAIT_SLOTS-1:0] slot_seen;
  logic [WAIT_SLOTS-1:0] slot_stale_kept;
  logic [WAIT_SLOTS-1:0] slot_stale;

  always_comb begin
    for (int s = 0; s < WAIT_SLOTS; s++) begin
      slot_stale[s] = (slot_seen[s] && slot_stale_kept[s])
                   || !mark_live(slot_mark[s], entry_valid, entry_wrap, tail);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_seen       <= '0;
      slot_stale_kept <= '0;
    end else begin
      slot_seen       <= slot_valid;
      slot_stale_kept <= slot_valid & slot_stale;
    end
  end

  // A run found blocked by a waiting load in the plan stage comes back with
  // the positions it may keep, for one selection.
  logic               limit_valid;
  logic [COMBINE-1:0] limit_keep;

  always_comb begin
    // dropped entries, and done ones met again after a withdrawn request
    select_skip  = run_exists[0]
                && |(base_select & (entry_done | entry_dropped));
    for (int k = 0; k < COMBINE; k++) begin
      run_join[k] = run_ready[k] && (!limit_valid || limit_keep[k]) && ((k == 0) || run_same_prev[k]);
    end

    // The run is the leading entries that join, taken as a tree of ANDs and
    // a select of precomputed ends rather than a chain of counts.
    for (int k = 0; k < COMBINE; k++) begin
      run_take[k] = &(run_join | ~COMBINE'((1 << (k + 1)) - 1));
    end
    for (int k = 0; k < COMBINE; k++) begin
      run_last[k] = run_take[k] && ((k == COMBINE - 1) || !run_join[(k + 1) % COMBINE]);
    end
    select_valid = run_take[0];
    select_count      = '0;
    select_end        = '0;
    select_end_select = '0;
    for (int k = 0; k < COMBINE; k++) begin
      select_count      = select_count | ({RUN_BITS{run_last[k]}} & RUN_BITS'(k + 1));
      select_end        = select_end | ({MARK_BITS{run_last[k]}} & mark_plus(drain_base, k + 1));
      select_end_select = select_end_select | ({SQ_DEPTH{run_last[k]}} & run_select[k + 1]);
    end
  end

  // ==========================================================================
  // Drain plan and drain request
  // ==========================================================================
  logic                       plan_valid;
  mark_t                      plan_start;
  mark_t                      plan_end;
  logic [RUN_BITS-1:0]        plan_count;
  logic [COMBINE-1:0]         plan_take;
  logic [SQ_DEPTH-1:0]        plan_select;
  logic                       plan_shadow;
  logic [36:0]                plan_word;
  logic [2:0]                 plan_way;
  logic [7:0]                 plan_mask;
  logic [7:0][SQ_DEPTH-1:0]   plan_lane_select;
  logic                       plan_evicted;
  logic                       plan_blocked;
  logic                       plan_retake;
  logic [COMBINE-1:0]         plan_keep;
  logic [COMBINE-1:0]         position_blocked;
  logic [WAIT_SLOTS-1:0]      slot_same_word;
  logic [WAIT_SLOTS-1:0][7:0] slot_lanes;
  logic                       plan_move;
  logic                       plan_merge;
  logic                       plan_load;

  mark_t                      drain_start;
  mark_t                      drain_end;
  logic [RUN_BITS-1:0]        drain_count;
  logic                       drain_evicted;
  logic                       drain_withdraw;
  logic                       drain_free;

  logic [63:0]                plan_data;

  assign drain_evicted  = drain_valid && evict_valid && (evict_meta == drain_meta)
                       && (evict_set == drain_row) && (evict_way == drain_way);
  assign drain_withdraw = drain_evicted && !drain_grant;
  assign drain_free     = !drain_valid || drain_grant;
  assign plan_evicted   = plan_valid && evict_valid && (evict_meta == plan_shadow)
                       && (evict_set == plan_word[8:3]) && (evict_way == plan_way);
  // A plan that continues a request still waiting for its grant joins it,
  // bytes in program order, so a starved drain takes more entries at once.
  // Only data, mask and count change; bank, row, way and word stay.
  assign plan_merge     = plan_valid && !plan_evicted && !plan_blocked && drain_valid && !drain_grant
                       && !drain_withdraw
                       && (plan_shadow == drain_meta) && (plan_word == drain_word) && (plan_way == drain_way)
                       && (plan_start == drain_end)
                       && ((drain_count + plan_count) <= COMBINE);
  assign plan_move      = plan_valid && !plan_evicted && !plan_blocked && !drain_withdraw
                       && (drain_free || plan_merge);
  assign plan_load      = select_valid && (!plan_valid || plan_move) && !plan_evicted && !plan_blocked
                       && !drain_withdraw;
  assign plan_retake    = plan_evicted || plan_blocked;

  // Bytes in program order: the youngest entry of the plan that writes a
  // lane gives its byte. The lanes are sorted out here, from the plan's own
  // registers, rather than in the selection loop.
  always_comb begin
    logic [COMBINE-1:0][SQ_DEPTH-1:0] position_select;
    logic [COMBINE-1:0][7:0]          position_mask;
    for (int k = 0; k < COMBINE; k++) begin
      position_select[k] = turn(plan_select, k);
      position_mask[k]   = '0;
      for (int i = 0; i < SQ_DEPTH; i++) begin
        position_mask[k] = position_mask[k] | ({8{position_select[k][i] && plan_take[k]}} & entry_mask[i]);
      end
    end

    // A younger entry that overlaps a waiting load stays until the load is
    // done. Entries of one plan share its word, so one compare a slot serves
    // the whole plan. The check is made here, on the plan's registers, and a
    // blocked plan goes back to the selection, which then stops before the
    // first blocked entry.
    for (int s = 0; s < WAIT_SLOTS; s++) begin
      slot_same_word[s] = slot_valid[s]
                       && (plan_shadow ? (slot_granule[s][43:7] == plan_word)
                                       : (slot_word[s] == plan_word));
      slot_lanes[s]     = plan_shadow ? (8'd1 << slot_granule[s][6:4]) : slot_mask[s];
    end
    for (int k = 0; k < COMBINE; k++) begin
      mark_t position_mark;
      position_mark        = mark_plus(plan_start, k);
      position_blocked[k]  = 1'b0;
      for (int s = 0; s < WAIT_SLOTS; s++) begin
        if (slot_same_word[s]
            && (slot_stale[s]
                || !older_than(position_mark[MARK_BITS-1], position_mark[INDEX_BITS-1:0], slot_mark[s]))
            && |(position_mask[k] & slot_lanes[s])) begin
          position_blocked[k] = 1'b1;
        end
      end
    end
    plan_blocked = plan_valid && |position_blocked;
    for (int k = 0; k < COMBINE; k++) begin
      plan_keep[k] = !(|(position_blocked & COMBINE'((2 << k) - 1)));
    end

    plan_mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      plan_lane_select[lane] = '0;
      for (int k = 0; k < COMBINE; k++) begin
        if (position_mask[k][lane]) begin
          plan_mask[lane]        = 1'b1;
          plan_lane_select[lane] = position_select[k];
        end
      end
      plan_data[lane*8 +: 8] = '0;
      for (int i = 0; i < SQ_DEPTH; i++) begin
        plan_data[lane*8 +: 8] = plan_data[lane*8 +: 8] | ({8{plan_lane_select[lane][i]}} & entry_data[i][lane*8 +: 8]);
      end
    end
  end

  // Plan and request fields are read only under their valid bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      plan_valid <= 1'b0;
    end else if (plan_load) begin
      plan_valid <= 1'b1;
    end else if (plan_move || plan_retake || drain_withdraw) begin
      plan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      limit_valid <= 1'b0;
      limit_keep  <= '0;
    end else begin
      limit_valid <= plan_blocked && !plan_evicted && !drain_withdraw;
      limit_keep  <= plan_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_load) begin
      plan_start      <= drain_base;
      plan_end        <= select_end;
      plan_count      <= select_count;
      plan_take       <= run_take;
      plan_select     <= base_select;
      plan_shadow     <= run_shadow;
      plan_word       <= run_word;
      plan_way        <= run_way;
    end
  end

  // The bank select fields keep their reset, since the arbiter decodes them.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
      drain_meta  <= 1'b0;
      drain_bank  <= '0;
      drain_row   <= '0;
      drain_way   <= '0;
    end else if (plan_move && !plan_merge) begin
      drain_valid <= 1'b1;
      drain_meta  <= plan_shadow;
      drain_bank  <= plan_word[2:0];
      drain_row   <= plan_word[8:3];
      drain_way   <= plan_way;
    end else if (drain_free || drain_withdraw) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_merge) begin
      drain_data  <= merge_lanes(drain_data, plan_data, plan_mask);
      drain_mask  <= drain_mask | plan_mask;
      drain_count <= drain_count + plan_count;
      drain_end   <= plan_end;
    end else if (plan_move) begin
      drain_word  <= plan_word;
      drain_data  <= plan_data;
      drain_mask  <= plan_mask;
      drain_start <= plan_start;
      drain_end   <= plan_end;
      drain_count <= plan_count;
    end
  end

  // An evict takes back the plan and any request not yet granted, and the
  // selection starts again from the oldest entry that they held. A blocked
  // plan is taken back the same way.
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_base  <= '0;
      base_select <= SQ_DEPTH'(1);
    end else if (drain_withdraw) begin
      drain_base  <= drain_start;
      base_select <= SQ_DEPTH'(1) << drain_start[INDEX_BITS-1:0];
    end else if (plan_retake) begin
      drain_base  <= plan_start;
      base_select <= plan_select;
    end else if (plan_load) begin
      drain_base  <= select_end;
      base_select <= select_end_select;
    end else if (select_skip && !select_valid) begin
      drain_base  <= mark_plus(drain_base, 1);
      base_select <= run_select[1];
    end
  end

  // ==========================================================================
  // Retirement after the bank write
  // ==========================================================================
  // A request granted in cycle t writes its row at the end of t+2, so its
  // entries are marked done then and leave from the head in order.
  logic [1:0]                granted_valid;
  mark_t      [1:0]          granted_start;
  logic [1:0][RUN_BITS-1:0]  granted_count;
  logic [SQ_DEPTH-1:0]       done_set;
  logic [COMBINE-1:0]        head_done;
  logic [COMBINE-1:0]        head_run;
  logic [RUN_BITS-1:0]       retire_count;
  mark_t                     head_end;
  logic [SQ_DEPTH-1:0]       head_select_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted_valid <= '0;
    end else begin
      granted_valid <= {granted_valid[0], drain_valid && drain_grant};
    end
  end

  always_ff @(posedge clk) begin
    granted_start <= {granted_start[0], drain_start};
    granted_count <= {granted_count[0], drain_count};
  end

  always_comb begin
    done_set = '0;
    if (granted_valid[1]) begin
      for (int k = 0; k < COMBINE; k++) begin
        if (k < granted_count[1]) begin
          done_set[index_of(mark_plus(granted_start[1], k))] = 1'b1;
        end
      end
    end
    if (select_skip && !select_valid && !plan_retake && !drain_withdraw) begin
      done_set = done_set | base_select;
    end
  end

  always_comb begin
    // the entries from the head on are found by turning its one-hot
    // select, so no index is formed on the way to the retire count
    for (int k = 0; k < COMBINE; k++) begin
      head_done[k] = |(turn(head_select, k) & entry_valid & entry_done);
    end
    for (int k = 0; k < COMBINE; k++) begin
      head_run[k] = &(head_done | ~COMBINE'((1 << (k + 1)) - 1));
    end
    retire_count    = '0;
    head_end        = head;
    head_select_end = head_select;
    for (int k = 0; k < COMBINE; k++) begin
      if (head_run[k] && ((k == COMBINE - 1) || !head_done[(k + 1) % COMBINE])) begin
        retire_count    = RUN_BITS'(k + 1);
        head_end        = mark_plus(head, k + 1);
        head_select_end = turn(head_select, k + 1);
      end
    end
  end

  // ==========================================================================
  // Entry control
  // ==========================================================================
  logic [SQ_DEPTH-1:0]      retire_now;
  logic [SQ_DEPTH-1:0]      bus_drop;
  logic [SQ_DEPTH-1:0]      bus_retry;
  logic [SQ_DEPTH-1:0]      fill_take;
  logic [SQ_DEPTH-1:0]      kept_has_way;
  logic [SQ_DEPTH-1:0][2:0] kept_way;
  logic [SQ_DEPTH-1:0]      kept_meta_filled;
  logic [SQ_DEPTH-1:0]      entry_meta_filled;

  always_comb begin
    retire_now = '0;
    for (int k = 0; k < COMBINE; k++) begin
      if (head_run[k]) begin
        retire_now = retire_now | turn(head_select, k);
      end
    end
    for (int i = 0; i < SQ_DEPTH; i++) begin
      fill_take[i]        = fill_hit[i] && !fill_done_error && !entry_has_way[i] && !entry_done[i];
      bus_drop[i]         = fill_done_error
                         && ((fill_hit[i] && needs_line[i]) || (fill_meta_hit[i] && entry_meta_wait[i]));
      bus_retry[i]        = bus_drop[i] && entry_refetch[i] && (entry_status[i] == STATUS_PASSED);
      kept_has_way[i]     = !evict_hit[i] && (fill_take[i] || entry_has_way[i]);
      kept_way[i]         = fill_take[i] ? fill_done_way : entry_way[i];
      kept_meta_filled[i] = entry_meta_filled[i] || (fill_meta_hit[i] && !fill_done_error);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid     <= '0;
      entry_wrap      <= '0;
      entry_status    <= '0;
      entry_meta_wait <= '0;
      entry_has_way   <= '0;
      entry_way       <= '0;
      entry_requested <= '0;
      entry_refetch   <= '0;
      entry_same_prev <= '0;
      entry_done      <= '0;
      entry_meta_filled <= '0;
    end else begin
      for (int i = 0; i < SQ_DEPTH; i++) begin

        // line events
        if (evict_hit[i]) begin
          entry_has_way[i]   <= 1'b0;
          entry_requested[i] <= 1'b0;
          entry_refetch[i]   <= 1'b1;
        end else if (fill_take[i]) begin
          entry_has_way[i]   <= 1'b1;
          entry_way[i]       <= fill_done_way;
          entry_requested[i] <= 1'b0;
        end
        if (fill_meta_hit[i] && !fill_done_error) begin
          entry_meta_filled[i] <= 1'b1;
        end
        if (fill_meta_hit[i] && entry_meta_wait[i]) begin
          entry_meta_wait[i] <= 1'b0;
          entry_requested[i] <= 1'b0;
        end
        if (bus_drop[i]) begin
          entry_status[i]    <= STATUS_DROPPED;
          entry_meta_wait[i] <= 1'b0;
        end

        // miss request taken
        if (miss_valid && miss_accept && (request_index == index_t'(i))) begin
          entry_requested[i] <= 1'b1;
        end

        // recheck taken by the store pipe
        if (replay_valid && replay_accept && (replay_entry[INDEX_BITS-1:0] == index_t'(i))) begin
          entry_status[i]      <= STATUS_PENDING;
          entry_meta_filled[i] <= 1'b0;
        end

        // check result
        if (check_live && (check_index == index_t'(i))) begin
          if (check_pass) begin
            entry_status[i]    <= STATUS_PASSED;
            entry_has_way[i]   <= check_hit_now || kept_has_way[i];
            entry_way[i]       <= check_hit_now ? check_way : kept_way[i];
            entry_requested[i] <= 1'b0;
          end else if (check_drop) begin
            entry_status[i] <= STATUS_DROPPED;
          end else begin
            entry_status[i]    <= STATUS_RECHECK;
            entry_meta_wait[i] <= check_meta_missing && !kept_meta_filled[i];
            entry_requested[i] <= 1'b0;
          end
        end

        if (done_set[i]) begin
          entry_done[i] <= 1'b1;
        end

        // retire, then allocate (a retiring index is never the tail)
        if (retire_now[i]) begin
          entry_valid[i] <= 1'b0;
          entry_done[i]  <= 1'b0;
        end
        if (alloc_valid && (tail[INDEX_BITS-1:0] == index_t'(i))) begin
          entry_valid[i]     <= 1'b1;
          entry_wrap[i]      <= tail[MARK_BITS-1];
          entry_status[i]    <= STATUS_PENDING;
          entry_meta_wait[i] <= 1'b0;
          entry_has_way[i]   <= 1'b0;
          entry_way[i]       <= '0;
          entry_requested[i] <= 1'b0;
          entry_refetch[i]   <= 1'b0;
          entry_same_prev[i] <= alloc_same_prev;
          entry_done[i]      <= 1'b0;
          entry_meta_filled[i] <= 1'b0;
        end

        // A passed entry that has lost its line may already have forwarded
        // its bytes, so a failed refetch keeps it and it asks for the line
        // again. The failure is still counted as a bus error.
        if (bus_retry[i]) begin
          entry_status[i]    <= STATUS_PASSED;
          entry_requested[i] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Pointers and occupancy
  // ==========================================================================
  logic [COUNT_BITS-1:0] live_count;
  logic [COUNT_BITS-1:0] live_next;

  always_comb begin
    live_next = live_count + COUNT_BITS'(alloc_valid) - COUNT_BITS'(retire_count);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head        <= '0;
      head_select <= SQ_DEPTH'(1);
      tail        <= '0;
      live_count  <= '0;
      alloc_ready <= 1'b0;
      empty       <= 1'b1;
    end else begin
      head        <= head_end;
      head_select <= head_select_end;
      if (alloc_valid) begin
        tail <= mark_plus(tail, 1);
      end
      live_count  <= live_next;
      alloc_ready <= (SQ_DEPTH - live_next) >= ALLOC_MARGIN;
      empty       <= (live_next == '0);
    end
  end

  // ==========================================================================
  // Bus-error drops
  // ==========================================================================
  // A failed fill can count every entry at once and the L2 may fail fills
  // without end, so the whole count of a cycle goes to the counter and none
  // is held back. COUNT_BITS holds one count for each entry.
  logic [SQ_DEPTH-1:0]   bus_dropped;
  logic [COUNT_BITS-1:0] bus_new;

  always_comb begin
    bus_new = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      bus_new = bus_new + COUNT_BITS'(bus_dropped[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_dropped <= '0;
      fault_bus   <= '0;
    end else begin
      bus_dropped <= bus_drop;
      fault_bus   <= bus_new;
    end
  end

  // ==========================================================================
  // Forwarding to the load pipes and the store pipe
  // ==========================================================================
  // Query 0 and 1 are the load pipes, query 2 is the store pipe, for which
  // only shadow writes matter. Each query is compared in its cycle 1 and
  // answered, registered, in its cycle 5.
  logic [SQ_DEPTH-1:0] entry_passed;
  logic [SQ_DEPTH-1:0] entry_pending;

  // A passed entry without its line can still be dropped by a fill error,
  // so it forwards only once it holds the line and makes a load wait before.
  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      entry_passed[i]  = (entry_status[i] == STATUS_PASSED) && entry_has_way[i];
      entry_pending[i] = (entry_status[i] == STATUS_PENDING) || (entry_status[i] == STATUS_RECHECK)
                      || ((entry_status[i] == STATUS_PASSED) && !entry_has_way[i]);
    end
  end

  // Every candidate is older than the mark, so the youngest is the highest
  // index below the mark's, else the highest index of all.
  function automatic logic [INDEX_BITS:0] youngest(logic [SQ_DEPTH-1:0] candidates, index_t mark);
    logic [INDEX_BITS:0] low_pick;
    logic [INDEX_BITS:0] any_pick;
    low_pick = '0;
    any_pick = '0;
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (candidates[i]) begin
        any_pick = {1'b1, index_t'(i)};
        if (i < mark) begin
          low_pick = {1'b1, index_t'(i)};
        end
      end
    end
    return low_pick[INDEX_BITS] ? low_pick : any_pick;
  endfunction

  logic [2:0]                  all_query_valid;
  logic [2:0]                  all_query_data_enable;
  logic [2:0][39:0]            all_query_pa;
  logic [2:0][43:4]            all_query_granule;
  logic [2:0][1:0]             all_query_size;
  logic [2:0][MARK_BITS-1:0]   all_query_mark;
  logic [2:0][63:0]            all_forward_data;
  logic [2:0][7:0]             all_forward_mask;
  logic [2:0]                  all_forward_meta_valid;
  logic [2:0][7:0]             all_forward_meta;
  logic [2:0]                  all_forward_wait;

  assign all_query_valid       = {store_query_valid, load_query_valid};
  assign all_query_data_enable = 3'b011;
  assign all_query_pa          = {40'd0, load_query_pa};
  assign all_query_granule     = {store_query_granule, load_query_granule};
  assign all_query_size        = {2'd0, load_query_size};
  assign all_query_mark        = {store_query_mark, load_query_mark};

  assign load_forward_data        = all_forward_data[1:0];
  assign load_forward_mask        = all_forward_mask[1:0];
  assign load_forward_meta_valid  = all_forward_meta_valid[1:0];
  assign load_forward_meta        = all_forward_meta[1:0];
  assign load_forward_wait        = all_forward_wait[1:0];
  assign store_forward_meta_valid = all_forward_meta_valid[2];
  assign store_forward_meta       = all_forward_meta[2];
  assign store_forward_wait       = all_forward_wait[2];

  for (genvar q = 0; q < 3; q++) begin : g_forward
    logic                 query_valid;
    logic                 query_data_enable;
    logic [39:0]          query_pa;
    logic [43:4]          query_granule;
    logic [1:0]           query_size;
    logic [MARK_BITS-1:0] query_mark;
    logic [63:0]          forward_data;
    logic [7:0]           forward_mask;
    logic                 forward_meta_valid;
    logic [7:0]           forward_meta;
    logic                 forward_wait;

    assign query_valid       = all_query_valid[q];
    assign query_data_enable = all_query_data_enable[q];
    assign query_pa          = all_query_pa[q];
    assign query_granule     = all_query_granule[q];
    assign query_size        = all_query_size[q];
    assign query_mark        = all_query_mark[q];

    assign all_forward_data[q]       = forward_data;
    assign all_forward_mask[q]       = forward_mask;
    assign all_forward_meta_valid[q] = forward_meta_valid;
    assign all_forward_meta[q]       = forward_meta;
    assign all_forward_wait[q]       = forward_wait;

    // ==========================================================================
    // Cycle 1: address compare against every entry older than the mark
    // ==========================================================================
    logic [7:0]                query_lanes;
    logic                      query_mark_live;
    logic [SQ_DEPTH-1:0]       older;

    // A load that waited while the head passed its mark has no older entry
    // left, and its mark would alias a younger entry. The mark's value comes
    // back after two laps of the queue, so a replay also takes its slot's
    // kept state, as the drain block does.
    logic query_stale;

    if (q < 2) begin : g_load_stale
      assign query_stale = load_query_replay[q] && slot_seen[load_query_slot[q]]
                        && slot_stale_kept[load_query_slot[q]];
    end else begin : g_store_stale
      assign query_stale = 1'b0;
    end

    assign query_mark_live = mark_live(query_mark, entry_valid, entry_wrap, tail) && !query_stale;
    logic [SQ_DEPTH-1:0]       same_word;
    logic [SQ_DEPTH-1:0][7:0]  data_hit;
    logic [SQ_DEPTH-1:0]       meta_hit;

    assign query_lanes = 8'((16'd1 << (4'd1 << query_size)) - 16'd1) << query_pa[2:0];

    always_comb begin
      for (int i = 0; i < SQ_DEPTH; i++) begin
        if (entry_wrap[i] == query_mark[MARK_BITS-1]) begin
          older[i] = query_mark_live && (i < query_mark[INDEX_BITS-1:0]);
        end else begin
          older[i] = query_mark_live && (i >= query_mark[INDEX_BITS-1:0]);
        end
        // the store pipe's query looks for shadow writes only
        if (q < 2) begin
          same_word[i] = entry_word[i] == (entry_shadow[i] ? query_granule[43:7] : query_pa[39:3]);
        end else begin
          same_word[i] = entry_word[i] == query_granule[43:7];
        end
        data_hit[i]  = {8{query_valid && query_data_enable && entry_valid[i] && older[i]
                          && !entry_shadow[i] && same_word[i]}}
                     & entry_mask[i] & query_lanes;
        meta_hit[i]  = query_valid && entry_valid[i] && older[i] && entry_shadow[i] && same_word[i]
                    && entry_mask[i][query_granule[6:4]];
      end
    end

    logic [SQ_DEPTH-1:0][7:0] hit_data_1;
    logic [SQ_DEPTH-1:0]      hit_meta_1;
    index_t                   mark_1;
    logic [2:0]               meta_lane_1;

    always_ff @(posedge clk) begin
      if (reset) begin
        hit_meta_1 <= '0;
      end else begin
        hit_meta_1 <= meta_hit;
      end
    end

    // The store pipe's query forwards no data, so its data stages are left out.
    if (q < 2) begin : g_data_hit
      always_ff @(posedge clk) begin
        if (reset) begin
          hit_data_1 <= '0;
        end else begin
          hit_data_1 <= data_hit;
        end
      end
    end else begin : g_no_data_hit
      assign hit_data_1 = '0;
    end

    always_ff @(posedge clk) begin
      mark_1      <= query_mark[INDEX_BITS-1:0];
      meta_lane_1 <= query_granule[6:4];
    end

    // ==========================================================================
    // Cycle 2: youngest older passed entry a lane, unchecked ones make it wait
    // ==========================================================================

    logic [7:0][SQ_DEPTH-1:0]   lane_candidates;
    logic [SQ_DEPTH-1:0]        meta_candidates;
    logic [7:0][INDEX_BITS:0]   lane_pick;
    logic [INDEX_BITS:0]        meta_pick;
    logic                       pending_hit;

    always_comb begin
      pending_hit = 1'b0;
      for (int i = 0; i < SQ_DEPTH; i++) begin
        for (int lane = 0; lane < 8; lane++) begin
          lane_candidates[lane][i] = hit_data_1[i][lane] && entry_valid[i] && entry_passed[i];
        end
        meta_candidates[i] = hit_meta_1[i] && entry_valid[i] && entry_passed[i];
        if (((|hit_data_1[i]) || hit_meta_1[i]) && entry_valid[i] && entry_pending[i]) begin
          pending_hit = 1'b1;
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        lane_pick[lane] = youngest(lane_candidates[lane], mark_1);
      end
      meta_pick = youngest(meta_candidates, mark_1);
    end

    logic [7:0][INDEX_BITS:0] lane_pick_2;
    logic [INDEX_BITS:0]      meta_pick_2;
    logic                     wait_2;
    logic [2:0]               meta_lane_2;

    always_ff @(posedge clk) begin
      if (reset) begin
        meta_pick_2 <= '0;
        wait_2      <= 1'b0;
      end else begin
        meta_pick_2 <= meta_pick;
        wait_2      <= pending_hit;
      end
    end

    if (q < 2) begin : g_data_pick
      always_ff @(posedge clk) begin
        if (reset) begin
          lane_pick_2 <= '0;
        end else begin
          lane_pick_2 <= lane_pick;
        end
      end
    end else begin : g_no_data_pick
      assign lane_pick_2 = '0;
    end

    always_ff @(posedge clk) begin
      meta_lane_2 <= meta_lane_1;
    end

    // ==========================================================================
    // Cycle 3: data of the chosen entries
    // ==========================================================================
    // An entry chosen in cycle 2 cannot be written again before the end of
    // cycle 3, since a freed index is allocated one cycle later at the soonest.
    logic [63:0] lane_data;
    logic [7:0]  lane_valid;
    logic [63:0] meta_word;

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_valid[lane]       = lane_pick_2[lane][INDEX_BITS];
        lane_data[lane*8 +: 8] = entry_data[lane_pick_2[lane][INDEX_BITS-1:0]][lane*8 +: 8];
      end
      meta_word = entry_data[meta_pick_2[INDEX_BITS-1:0]];
    end

    logic [63:0] data_3;
    logic [7:0]  mask_3;
    logic [7:0]  meta_3;
    logic        meta_valid_3;
    logic        wait_3;

    always_ff @(posedge clk) begin
      if (reset) begin
        meta_valid_3 <= 1'b0;
        wait_3       <= 1'b0;
      end else begin
        meta_valid_3 <= meta_pick_2[INDEX_BITS];
        wait_3       <= wait_2;
      end
    end

    always_ff @(posedge clk) begin
      meta_3 <= meta_word[meta_lane_2*8 +: 8];
    end

    // ==========================================================================
    // Cycle 4: answer register
    // ==========================================================================
    always_ff @(posedge clk) begin
      if (reset) begin
        forward_meta       <= '0;
        forward_meta_valid <= 1'b0;
        forward_wait       <= 1'b0;
      end else begin
        forward_meta       <= meta_valid_3 ? meta_3 : 8'd0;
        forward_meta_valid <= meta_valid_3;
        forward_wait       <= wait_3;
      end
    end

    // Data lanes are read only under their mask bits.
    if (q < 2) begin : g_data_answer
      always_ff @(posedge clk) begin
        if (reset) begin
          mask_3       <= '0;
          forward_mask <= '0;
        end else begin
          mask_3       <= lane_valid;
          forward_mask <= mask_3;
        end
      end

      always_ff @(posedge clk) begin
        data_3       <= lane_data;
        forward_data <= data_3;
      end
    end else begin : g_no_data_answer
      assign mask_3       = '0;
      assign data_3       = '0;
      assign forward_mask = '0;
      assign forward_data = '0;
    end
  end

endmodule
