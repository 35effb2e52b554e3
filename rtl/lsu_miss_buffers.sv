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

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int ENTRIES    = MISS_ENTRIES;
  localparam int SLOTS      = WAIT_SLOTS;
  localparam int FILL_BEATS = 4;
  localparam int WB_LINES   = 2;
  localparam int WB_CREDITS = 4;

  localparam logic [1:0] WB_VICTIM       = 2'd0;
  localparam logic [1:0] WB_ANSWER_DATA  = 2'd1;
  localparam logic [1:0] WB_ANSWER_EMPTY = 2'd2;

  // cycles from an evict decision to the dirty sample: the pulse follows the
  // decision, and a drain granted in the pulse cycle sets dirty at its end
  localparam int DIRTY_DELAY = 3;

  // cycles before a load that waited for a bank or a check is replayed
  localparam int RETRY_DELAY = 3;

  typedef enum logic [3:0] {
    ENTRY_IDLE,
    ENTRY_TAG,
    ENTRY_RETRY,
    ENTRY_DROP,
    ENTRY_COPY,
    ENTRY_LINE_WAIT,
    ENTRY_REQUEST,
    ENTRY_FILL,
    ENTRY_FINISH
  } entry_state_t;

  function automatic logic [7:0] lane_mask(logic [1:0] size, logic [2:0] offset);
    logic [7:0] bytes;
    bytes = 8'((16'd1 << (4'd1 << size)) - 16'd1);
    return bytes << offset;
  endfunction

  // ==========================================================================
  // Line state
  // ==========================================================================
  logic [SETS-1:0][DATA_WAYS-1:0] data_dirty;
  logic [SETS-1:0][META_WAYS-1:0] meta_dirty;

  // ==========================================================================
  // Miss entries
  // ==========================================================================
  entry_state_t [ENTRIES-1:0]        entry_state;
  logic         [ENTRIES-1:0]        entry_meta;
  logic         [ENTRIES-1:0][33:0]  entry_line;
  logic         [ENTRIES-1:0][39:6]  entry_physical;
  logic         [ENTRIES-1:0]        entry_behind;
  logic         [ENTRIES-1:0][2:0]   entry_behind_index;
  logic         [ENTRIES-1:0][2:0]   entry_way;
  logic         [ENTRIES-1:0]        entry_drop_meta;
  logic         [ENTRIES-1:0][2:0]   entry_drop_way;
  logic         [ENTRIES-1:0][39:6]  entry_drop_physical;
  logic         [ENTRIES-1:0]        entry_drop_valid;
  logic         [ENTRIES-1:0]        entry_drop_alias;
  logic         [ENTRIES-1:0][1:0]   entry_delay;
  logic         [ENTRIES-1:0]        entry_error;
  logic         [ENTRIES-1:0]        entry_pending;

  logic [ENTRIES-1:0]      entry_busy;
  logic [ENTRIES-1:0][5:0] entry_set;
  logic [3:0]              entry_free_count;

  always_comb begin
    entry_free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_busy[e]    = entry_state[e] != ENTRY_IDLE;
      entry_set[e]     = entry_physical[e][11:6];
      entry_free_count = entry_free_count + 4'(!entry_busy[e]);
    end
  end

  // ==========================================================================
  // Waiting slots
  // ==========================================================================
  logic [SLOTS-1:0]        slot_pipe;
  logic [SLOTS-1:0][7:0]   slot_id;
  logic [SLOTS-1:0][43:0]  slot_va;
  logic [SLOTS-1:0][39:0]  slot_pa;
  logic [SLOTS-1:0][1:0]   slot_size;
  logic [SLOTS-1:0]        slot_signed;
  logic [SLOTS-1:0]        slot_data_valid;
  logic [SLOTS-1:0][63:0]  slot_data;
  logic [SLOTS-1:0]        slot_meta_valid;
  logic [SLOTS-1:0][7:0]   slot_meta;
  logic [SLOTS-1:0]        slot_error;
  logic [SLOTS-1:0]        slot_need_data;
  logic [SLOTS-1:0]        slot_need_meta;
  logic [SLOTS-1:0]        slot_wait_data;
  logic [SLOTS-1:0][2:0]   slot_data_entry;
  logic [SLOTS-1:0]        slot_wait_meta;
  logic [SLOTS-1:0][2:0]   slot_meta_entry;
  logic [SLOTS-1:0][1:0]   slot_delay;
  logic [SLOTS-1:0]        slot_replaying;

  // ==========================================================================
  // Write-back lines
  // ==========================================================================
  logic [WB_LINES-1:0]        wb_busy;
  logic [WB_LINES-1:0][1:0]   wb_kind;
  logic [WB_LINES-1:0][39:6]  wb_addr;
  logic [WB_LINES-1:0]        wb_loaded;
  logic [WB_LINES-1:0]        wb_read_wanted;
  logic [WB_LINES-1:0]        wb_read_meta;
  logic [WB_LINES-1:0][5:0]   wb_read_set;
  logic [WB_LINES-1:0][2:0]   wb_read_way;
  logic [WB_LINES-1:0][1:0]   wb_sent;
  logic [WB_LINES-1:0][1:0]   wb_credited;
  logic [WB_LINES-1:0][511:0] wb_line_data;
  logic                       wb_oldest;
  logic [2:0]                 wb_credits;

  function automatic logic [1:0] wb_beats(logic [1:0] kind);
    return (kind == WB_ANSWER_EMPTY) ? 2'd1 : 2'd2;
  endfunction

  // a line still on its way to the L2, up to the credit of its last beat
  function automatic logic line_in_write_back(logic [39:6] physical);
    logic found;
    found = 1'b0;
    for (int w = 0; w < WB_LINES; w++) begin
      if (wb_busy[w] && (wb_addr[w] == physical)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // ==========================================================================
  // Shared ports: evict pulse, tag port, bank port, write-back allocation
  // ==========================================================================
  // Requests from the miss entries, the back-invalidate engine and the flush
  // engine. Each port serves one owner at a time.
  localparam logic [1:0] OWNER_ENTRY = 2'd0;
  localparam logic [1:0] OWNER_BINV  = 2'd1;
  localparam logic [1:0] OWNER_FLUSH = 2'd2;

  // evict
  logic       evict_load;
  logic       evict_next_meta;
  logic [5:0] evict_next_set;
  logic [2:0] evict_next_way;

  // tag port
  logic         tag_busy;
  logic [1:0]   tag_owner;
  logic [2:0]   tag_entry;
  logic         tag_entry_meta;
  logic [39:12] probe_tag;
  logic         tag_done_entry;
  logic         tag_done_binv;
  logic         tag_done_flush;

  assign tag_done_entry = tag_done && (tag_owner == OWNER_ENTRY);
  assign tag_done_binv  = tag_done && (tag_owner == OWNER_BINV);
  assign tag_done_flush = tag_done && (tag_owner == OWNER_FLUSH);

  // write-back allocation
  logic        wb_alloc;
  logic [1:0]  wb_alloc_kind;
  logic [39:6] wb_alloc_addr;
  logic        wb_alloc_read;
  logic        wb_alloc_read_meta;
  logic [5:0]  wb_alloc_read_set;
  logic [2:0]  wb_alloc_read_way;
  logic        wb_alloc_index;
  logic        wb_has_free;

  assign wb_has_free    = !wb_busy[0] || !wb_busy[1];
  assign wb_alloc_index = wb_busy[0] ? 1'b1 : 1'b0;

  // ==========================================================================
  // Back-invalidate engine
  // ==========================================================================
  typedef enum logic [2:0] {
    BINV_IDLE,
    BINV_WAIT,
    BINV_TAG,
    BINV_DROP,
    BINV_SETTLE,
    BINV_ANSWER
  } binv_state_t;

  binv_state_t          binv_state;
  logic [39:6]          binv_addr;
  logic                 binv_data_hit;
  logic [2:0]           binv_data_way;
  logic [META_WAYS-1:0] binv_meta_drop;
  logic                 binv_meta_hit;
  logic [1:0]           binv_meta_way;
  logic [1:0]           binv_delay;
  logic                 binv_evict_request;
  logic                 binv_evict_meta;
  logic [2:0]           binv_evict_way;
  logic                 binv_answer_dirty;
  logic                 binv_answer_meta;
  logic [2:0]           binv_answer_way;
  logic                 binv_wants_answer;
  logic                 binv_blocked;
  logic                 binv_data_found_keep;
  logic                 binv_in_valid;
  logic [39:6]          binv_in_addr;
  logic                 binv_in_taken;
  logic                 binv_waiting;
  logic                 binv_ready;

  // ==========================================================================
  // Flush engine
  // ==========================================================================
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_SCAN,
    FLUSH_TAG,
    FLUSH_WAY,
    FLUSH_DRAIN,
    FLUSH_DONE
  } flush_state_t;

  flush_state_t         flush_state;
  logic [5:0]           flush_set;
  logic [DATA_WAYS-1:0] flush_data_todo;
  logic [META_WAYS-1:0] flush_meta_todo;
  logic                 flush_addr_ready;
  logic                 flush_step_meta;
  logic [2:0]           flush_step_way;
  logic                 flush_step_valid;
  logic                 flush_step_dirty;
  logic [39:6]          flush_step_addr;
  logic                 flush_step_invalidate;
  logic                 flush_wants_wb;
  logic                 flush_wants_evict;
  logic                 flush_step_done;

  // ==========================================================================
  // Fill beat buffers
  // ==========================================================================
  logic [FILL_BEATS-1:0][255:0] fill_buffer;
  logic [FILL_BEATS-1:0][2:0]   fill_buffer_entry;
  logic [FILL_BEATS-1:0]        fill_buffer_beat;
  logic [FILL_BEATS-1:0]        fill_buffer_meta;
  logic                         fill_in_valid;
  logic [2:0]                   fill_in_id;
  logic                         fill_in_error;
  logic [1:0]                   fill_head;
  logic [1:0]                   fill_tail;
  logic [2:0]                   fill_count;

  typedef enum logic [1:0] {
    FILL_HEAD_NEW,
    FILL_HEAD_WRITE,
    FILL_HEAD_INSTALL
  } fill_head_state_t;

  fill_head_state_t fill_head_state;
  logic [2:0]       head_entry;
  logic             head_meta;
  logic             head_beat;
  logic [255:0]     head_data;
  logic             head_error;
  logic             head_capture;
  logic             head_write_request;
  logic             head_pop;

  assign head_entry = fill_buffer_entry[fill_head];
  assign head_beat  = fill_buffer_beat[fill_head];
  assign head_meta  = fill_buffer_meta[fill_head];
  assign head_data  = fill_buffer[fill_head];
  assign head_error = entry_error[head_entry];

  // ==========================================================================
  // Tag rows seen at tag_done
  // ==========================================================================
  logic [DATA_WAYS-1:0][27:0] row_data_tag;
  logic [META_WAYS-1:0][43:0] row_meta_tag;
  logic [DATA_WAYS-1:0]       row_data_valid;
  logic [META_WAYS-1:0]       row_meta_valid;
  logic [27:0]                probe_meta_tag;

  // line installs, also seen by the tag rows
  logic        install_now;
  logic        install_meta;
  logic [5:0]  install_set;
  logic [2:0]  install_way;
  logic        install_done;
  logic [2:0]  install_entry;

  // A metadata line matches a physical line when its tag equals the line's
  // page minus the base. The difference is registered in the cycle after the
  // tag request, which is at least three cycles ahead of its rows.
  always_ff @(posedge clk) begin
    probe_meta_tag <= probe_tag - cfg_shadow_base[39:12];
  end

  always_comb begin
    for (int w = 0; w < DATA_WAYS; w++) begin
      row_data_tag[w] = tag_data_row[w*32 +: 28];
    end
    for (int w = 0; w < META_WAYS; w++) begin
      row_meta_tag[w] = tag_meta_row[w*64 +: 44];
    end
  end

  // The valid bits of the tag request's set are registered from next-cycle
  // values, which are ready at least two cycles before the rows.
  always_ff @(posedge clk) begin
    logic [DATA_WAYS-1:0] data_row;
    logic [META_WAYS-1:0] meta_row;
    data_row = data_valid[tag_set];
    meta_row = meta_valid[tag_set];
    if (evict_valid && (evict_set == tag_set)) begin
      if (evict_meta) begin
        meta_row[evict_way[1:0]] = 1'b0;
      end else begin
        data_row[evict_way] = 1'b0;
      end
    end
    if (install_now && (install_set == tag_set)) begin
      if (install_meta) begin
        meta_row[install_way[1:0]] = 1'b1;
      end else begin
        data_row[install_way] = 1'b1;
      end
    end
    if (reset) begin
      row_data_valid <= '0;
      row_meta_valid <= '0;
    end else begin
      row_data_valid <= data_row;
      row_meta_valid <= meta_row;
    end
  end

  // page field of the victim's way; a metadata page still lacks the base,
  // which is added a cycle later
  logic        row_pick_meta;
  logic [2:0]  row_pick_way;
  logic [27:0] row_pick_page;

  assign row_pick_page = row_pick_meta ? row_meta_tag[row_pick_way[1:0]][27:0] : row_data_tag[row_pick_way];

  // ==========================================================================
  // Entry decision at its tag read
  // ==========================================================================
  // The read covers both caches at the line's physical set: a copy already
  // in the own cache ends the miss, a copy in the other cache is dropped
  // first, else a victim way is picked. The tag request registers hold the
  // entry's kind, set and tags.
  logic [2:0]           decide_entry;
  logic                 decide_meta;
  logic [39:6]          decide_physical;
  logic [5:0]           decide_set;
  logic [DATA_WAYS-1:0] decide_pending;
  logic                 decide_own_hit;
  logic [2:0]           decide_own_way;
  logic                 decide_alias_hit;
  logic [2:0]           decide_alias_way;
  logic                 decide_foreign_hit;
  logic [2:0]           decide_foreign_way;
  logic                 decide_victim_found;
  logic [2:0]           decide_victim_way;
  logic                 decide_victim_valid;
  logic [2:0]           victim_rotate;

  assign decide_entry    = tag_entry;
  assign decide_meta     = tag_entry_meta;
  assign decide_set      = tag_set;
  assign decide_physical = {probe_tag, tag_set};

  // Ways of the set with a fill pending, from the entries that own them.
  // They are registered from next-cycle values: only an installed fill
  // releases a way, and no way is taken in the cycle before a tag read
  // ends.
  always_ff @(posedge clk) begin
    decide_pending <= '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_pending[e] && !(install_done && (install_entry == 3'(e)))
          && (entry_meta[e] == decide_meta) && (entry_set[e] == decide_set)) begin
        decide_pending[entry_way[e]] <= 1'b1;
      end
      // A copy dropped for the other cache keeps its way until it has been
      // copied, for the same reason as a probed line below.
      if (((entry_state[e] == ENTRY_DROP) || (entry_state[e] == ENTRY_COPY)) && entry_drop_alias[e]
          && (entry_drop_meta[e] == decide_meta) && (entry_set[e] == decide_set)) begin
        decide_pending[entry_drop_way[e]] <= 1'b1;
      end
    end
    // A probed line's way stays taken until its answer has copied it, since
    // a fill installed there first would be sent in its place.
    if (((binv_state == BINV_DROP) || (binv_state == BINV_SETTLE) || (binv_state == BINV_ANSWER))
        && (binv_addr[11:6] == decide_set)) begin
      if (!decide_meta && binv_data_found_keep) begin
        decide_pending[binv_data_way] <= 1'b1;
      end
      if (decide_meta && binv_meta_hit) begin
        decide_pending[{1'b0, binv_meta_way}] <= 1'b1;
      end
    end
  end

  always_comb begin
    decide_own_hit      = 1'b0;
    decide_own_way      = '0;
    decide_alias_hit    = 1'b0;
    decide_alias_way    = '0;
    decide_victim_found = 1'b0;
    decide_victim_way   = '0;
    decide_foreign_hit  = 1'b0;
    decide_foreign_way  = '0;

    // Metadata lines of other asid values may hold the line under a base
    // that is no longer known, so either kind of miss drops them, one a tag
    // read. They are clean, since a commit writes every dirty metadata line
    // back before it changes asid.
    for (int w = META_WAYS - 1; w >= 0; w--) begin
      if (row_meta_valid[w] && (row_meta_tag[w][43:28] != cfg_asid)) begin
        decide_foreign_hit = 1'b1;
        decide_foreign_way = 3'(w);
      end
    end

    if (!decide_meta) begin
      for (int w = 0; w < DATA_WAYS; w++) begin
        if (row_data_valid[w] && (row_data_tag[w] == probe_tag)) begin
          decide_own_hit = 1'b1;
          decide_own_way = 3'(w);
        end
      end
      for (int w = 0; w < META_WAYS; w++) begin
        if (row_meta_valid[w] && (row_meta_tag[w] == {cfg_asid, probe_meta_tag})) begin
          decide_alias_hit = 1'b1;
          decide_alias_way = 3'(w);
        end
      end
    end else begin
      for (int w = 0; w < META_WAYS; w++) begin
        if (row_meta_valid[w] && (row_meta_tag[w] == tag_meta_tag)) begin
          decide_own_hit = 1'b1;
          decide_own_way = 3'(w);
        end
      end
      for (int w = 0; w < DATA_WAYS; w++) begin
        if (row_data_valid[w] && (row_data_tag[w] == probe_tag)) begin
          decide_alias_hit = 1'b1;
          decide_alias_way = 3'(w);
        end
      end
    end

    // victim: an empty way if any, else the next way from a rotating start,
    // never a way with a fill pending
    if (!decide_meta) begin
      for (int k = DATA_WAYS - 1; k >= 0; k--) begin
        if (!decide_pending[3'(victim_rotate + 3'(k))]) begin
          decide_victim_found = 1'b1;
          decide_victim_way   = 3'(victim_rotate + 3'(k));
        end
      end
      for (int w = DATA_WAYS - 1; w >= 0; w--) begin
        if (!decide_pending[w] && !row_data_valid[w]) begin
          decide_victim_way = 3'(w);
        end
      end
    end else begin
      for (int k = META_WAYS - 1; k >= 0; k--) begin
        if (!decide_pending[2'(victim_rotate[1:0] + 2'(k))]) begin
          decide_victim_found = 1'b1;
          decide_victim_way   = {1'b0, 2'(victim_rotate[1:0] + 2'(k))};
        end
      end
      for (int w = META_WAYS - 1; w >= 0; w--) begin
        if (!decide_pending[w] && !row_meta_valid[w]) begin
          decide_victim_way = 3'(w);
        end
      end
    end
    decide_victim_valid = decide_meta ? row_meta_valid[decide_victim_way[1:0]]
                                      : row_data_valid[decide_victim_way];
  end

  // The start moves on tag reads only. Moved by the install's tag write as
  // well, it stepped by two a miss and left every second way out.
  always_ff @(posedge clk) begin
    if (reset) begin
      victim_rotate <= '0;
    end else if (tag_done_entry && !tag_write) begin
      victim_rotate <= victim_rotate + 3'd1;
    end
  end

  // an evict decided by an entry at its tag read
  logic entry_evict;
  logic entry_evict_meta;
  logic entry_evict_way_valid;

  always_comb begin
    entry_evict      = 1'b0;
    entry_evict_meta = decide_meta;
    if (tag_done_entry && (entry_state[decide_entry] == ENTRY_TAG) && !decide_own_hit) begin
      if (decide_alias_hit) begin
        entry_evict      = 1'b1;
        entry_evict_meta = !decide_meta;
      end else if (decide_foreign_hit) begin
        entry_evict      = 1'b1;
        entry_evict_meta = 1'b1;
      end else if (decide_victim_found && decide_victim_valid) begin
        entry_evict      = 1'b1;
        entry_evict_meta = decide_meta;
      end
    end
  end

  // ==========================================================================
  // Allocation and merge, one request a cycle
  // ==========================================================================
  // The store queue has priority. A slot's need goes through a staging
  // register first, which keeps the slot search out of the merge path.
  logic        stage_valid;
  logic [3:0]  stage_slot;
  logic        stage_meta;
  logic [33:0] stage_line;
  logic [39:6] stage_physical;

  logic        request_valid;
  logic        request_from_sq;
  logic        request_meta;
  logic [33:0] request_line;
  logic [39:6] request_physical;
  logic        request_head;
  logic        request_merged;
  logic [2:0]  request_merge_entry;
  logic        request_room;
  logic [2:0]  request_free_entry;
  logic        request_taken;
  logic [2:0]  request_entry;
  logic        request_behind;
  logic [2:0]  request_behind_index;

  assign request_from_sq  = sq_miss_valid;
  assign request_valid    = sq_miss_valid || stage_valid;
  assign request_meta     = request_from_sq ? sq_miss_meta : stage_meta;
  assign request_line     = request_from_sq ? sq_miss_line : stage_line;
  assign request_physical = request_from_sq ? (sq_miss_meta ? sq_miss_sa_line : sq_miss_line)
                                            : stage_physical;
  assign request_head     = request_from_sq && sq_miss_head;

  always_comb begin
    request_merged       = 1'b0;
    request_merge_entry  = '0;
    request_behind       = 1'b0;
    request_behind_index = '0;
    request_free_entry   = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_busy[e] && (entry_meta[e] == request_meta) && (entry_line[e] == request_line)) begin
        request_merged      = 1'b1;
        request_merge_entry = 3'(e);
      end
      if (entry_busy[e] && (entry_meta[e] != request_meta) && (entry_physical[e] == request_physical)) begin
        request_behind       = 1'b1;
        request_behind_index = 3'(e);
      end
      if (!entry_busy[e]) begin
        request_free_entry = 3'(e);
      end
    end
    // one entry stays free for the store queue's head
    request_room  = request_head ? (entry_free_count != 4'd0) : (entry_free_count >= 4'd2);
    request_taken = request_valid && (request_merged || request_room);
    request_entry = request_merged ? request_merge_entry : request_free_entry;
  end

  assign sq_miss_accept = request_from_sq && request_taken;

  // ==========================================================================
  // Miss entry control
  // ==========================================================================
  logic        req_ready_in;
  logic        l2_request_valid;
  logic [2:0]  l2_request_id;
  logic        l2_request_load;
  logic        l2_request_due;
  logic [2:0]  l2_request_pick;
  logic        fill_done_load;
  logic        fill_done_next_meta;
  logic [33:0] fill_done_next_line;
  logic [2:0]  fill_done_next_way;
  logic        fill_done_next_error;
  logic [2:0]  fill_done_next_entry;
  logic        copy_grant;
  logic [2:0]  copy_entry;

  logic [ENTRIES-1:0] line_blocked;
  logic [ENTRIES-1:0] drop_pending;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_decide;
  logic [ENTRIES-1:0] entry_retry_free;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_allocate[e] = request_taken && !request_merged && (request_free_entry == 3'(e));
      entry_decide[e]   = tag_done_entry && (decide_entry == 3'(e)) && (entry_state[e] == ENTRY_TAG);
    end
  end

  // A request waits while its line, or a victim whose address it could be,
  // is still on its way to the L2. It also waits while a write-back line
  // still has to read its data, since the fill could land in that way first.
  logic write_back_reading;

  assign write_back_reading = |(wb_busy & wb_read_wanted);

  // The drop line of a decision settles over two cycles, so the decision
  // path ends at a register. The page taken from the tag row gets the base
  // added in the first cycle and is written to the entry, and the entry's
  // column of matches is written in the second. Meanwhile the settling line
  // is compared directly, so line requests and back-invalidates see it
  // from the cycle after the decision, as they see every other drop line.
  logic        settle_valid;
  logic [2:0]  settle_entry;
  logic        settle_add_base;
  logic [27:0] settle_page;
  logic [5:0]  settle_set;
  logic        compare_valid;
  logic [2:0]  compare_entry;
  logic [39:6] settle_physical;
  logic [39:6] compare_physical;
  logic [ENTRIES-1:0] settling_columns;
  logic [ENTRIES-1:0] settle_set_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_valid  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      settle_valid  <= entry_evict;
      compare_valid <= settle_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      settle_set_match[e] <= entry_set[e] == decide_set;
    end
    settle_entry    <= decide_entry;
    settle_add_base <= !decide_alias_hit && decide_meta;
    settle_page     <= decide_alias_hit ? probe_tag : row_pick_page;
    settle_set      <= decide_set;
    compare_entry    <= settle_entry;
    compare_physical <= settle_physical;
  end

  assign settle_physical = {settle_page + (settle_add_base ? cfg_shadow_base[39:12] : 28'd0), settle_set};

  always_comb begin
    for (int f = 0; f < ENTRIES; f++) begin
      settling_columns[f] = (settle_valid && (settle_entry == 3'(f)))
                         || (compare_valid && (compare_entry == 3'(f)));
    end
  end

  // Entry e's line equals entry f's drop line. A column is compared once
  // its drop line is written, a row when its entry is allocated.
  logic [ENTRIES-1:0][ENTRIES-1:0] drop_match;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_match <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        for (int f = 0; f < ENTRIES; f++) begin
          if (entry_allocate[e]) begin
            drop_match[e][f] <= request_physical == entry_drop_physical[f];
          end else if (compare_valid && (compare_entry == 3'(f))) begin
            drop_match[e][f] <= entry_physical[e] == compare_physical;
          end
        end
      end
    end
  end

  // A back-invalidate of the entry's line, from the edge after its
  // acceptance until its answer stands in a write-back line
  logic [ENTRIES-1:0] line_probed;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_probed[e] = (binv_waiting && (binv_in_addr == entry_physical[e]))
                    || ((binv_state != BINV_IDLE) && (binv_addr == entry_physical[e]));
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drop_pending[e] = ((entry_state[e] == ENTRY_DROP) || (entry_state[e] == ENTRY_COPY))
                     && entry_drop_valid[e];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      line_blocked[e] = line_in_write_back(entry_physical[e]) || write_back_reading || line_probed[e]
                     || ((drop_pending & drop_match[e] & ~settling_columns) != '0)
                     || (settle_valid && drop_pending[settle_entry] && settle_set_match[e]
                         && (entry_physical[e][39:12] == settle_physical[39:12]))
                     || (compare_valid && drop_pending[compare_entry] && (entry_physical[e] == compare_physical));
    end
  end

  // an entry that found every way of its set pending waits for one to end
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [DATA_WAYS-1:0] pending_ways;
      pending_ways = '0;
      for (int f = 0; f < ENTRIES; f++) begin
        if (entry_pending[f] && (entry_meta[f] == entry_meta[e]) && (entry_set[f] == entry_set[e])) begin
          pending_ways[entry_way[f]] = 1'b1;
        end
      end
      entry_retry_free[e] = entry_meta[e] ? !(&pending_ways[META_WAYS-1:0]) : !(&pending_ways);
    end
  end

  // Dirty is read once a drop's delay has run out. Every decision takes its
  // own tag read, so no two entries reach that point in one cycle and one
  // read serves them all. The line is registered a cycle ahead, when its
  // drop line has settled.
  logic        drop_check_meta;
  logic [5:0]  drop_check_set;
  logic [2:0]  drop_check_way;
  logic        drop_check_dirty;

  always_ff @(posedge clk) begin
    drop_check_meta <= 1'b0;
    drop_check_set  <= '0;
    drop_check_way  <= '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if ((entry_state[e] == ENTRY_DROP) && (entry_delay[e] == 2'd1)) begin
        drop_check_meta <= entry_drop_meta[e];
        drop_check_set  <= entry_drop_physical[e][11:6];
        drop_check_way  <= entry_drop_way[e];
      end
    end
  end

  assign drop_check_dirty = drop_check_meta ? meta_dirty[drop_check_set][drop_check_way[1:0]]
                                            : data_dirty[drop_check_set][drop_check_way];

  // lines, written at allocation and at the decision
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_payload
    logic        line_clk;
    logic        drop_clk;
    logic [33:0] line_q;
    logic [39:6] physical_q;
    logic [39:6] drop_physical_q;

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q     <= request_line;
      physical_q <= request_physical;
    end

    assign entry_line[e]     = line_q;
    assign entry_physical[e] = physical_q;

    lsu_clock_gate u_drop_gate (
      .clk         (clk),
      .enable      (settle_valid && (settle_entry == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (drop_clk)
    );

    always_ff @(posedge drop_clk) begin
      drop_physical_q <= settle_physical;
    end

    assign entry_drop_physical[e] = drop_physical_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_state         <= '{default: ENTRY_IDLE};
      entry_meta          <= '0;
      entry_behind        <= '0;
      entry_behind_index  <= '0;
      entry_way           <= '0;
      entry_drop_meta     <= '0;
      entry_drop_way      <= '0;
      entry_drop_valid    <= '0;
      entry_drop_alias    <= '0;
      entry_delay         <= '0;
      entry_error         <= '0;
      entry_pending       <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin

        // waiting for the older miss of the other cache on the same line
        if (entry_behind[e] && !entry_busy[entry_behind_index[e]]) begin
          entry_behind[e] <= 1'b0;
        end

        case (entry_state[e])
          ENTRY_TAG: begin
            if (entry_decide[e]) begin
              if (decide_own_hit) begin
                entry_way[e]   <= decide_own_way;
                entry_state[e] <= ENTRY_FINISH;
              end else if (decide_alias_hit) begin
                entry_drop_meta[e]     <= !decide_meta;
                entry_drop_way[e]      <= decide_alias_way;
                entry_drop_valid[e]    <= 1'b1;
                entry_drop_alias[e]    <= 1'b1;
                entry_delay[e]         <= 2'(DIRTY_DELAY - 1);
                entry_state[e]         <= ENTRY_DROP;
              end else if (decide_foreign_hit) begin
                // dropped with no copy, then the tags are read again
                entry_state[e] <= ENTRY_TAG;
              end else if (decide_victim_found) begin
                entry_way[e]           <= decide_victim_way;
                entry_drop_meta[e]     <= decide_meta;
                entry_drop_way[e]      <= decide_victim_way;
                entry_drop_valid[e]    <= decide_victim_valid;
                entry_drop_alias[e]    <= 1'b0;
                entry_delay[e]         <= 2'(DIRTY_DELAY - 1);
                entry_pending[e]       <= 1'b1;
                entry_state[e]         <= decide_victim_valid ? ENTRY_DROP : ENTRY_LINE_WAIT;
              end else begin
                entry_state[e] <= ENTRY_RETRY;
              end
            end
          end

          // every way of the set has a fill pending: wait for one to finish
          ENTRY_RETRY: begin
            if (entry_retry_free[e]) begin
              entry_state[e] <= ENTRY_TAG;
            end
          end

          // dirty is final DIRTY_DELAY cycles after the decision
          ENTRY_DROP: begin
            if (entry_delay[e] != 2'd0) begin
              entry_delay[e] <= entry_delay[e] - 2'd1;
            end else if (drop_check_dirty) begin
              entry_state[e] <= ENTRY_COPY;
            end else begin
              entry_drop_valid[e] <= 1'b0;
              entry_state[e]      <= entry_drop_alias[e] ? ENTRY_TAG : ENTRY_LINE_WAIT;
            end
          end

          ENTRY_COPY: begin
            if (copy_grant && (copy_entry == 3'(e))) begin
              entry_drop_valid[e] <= 1'b0;
              entry_state[e]      <= entry_drop_alias[e] ? ENTRY_TAG : ENTRY_LINE_WAIT;
            end
          end

          ENTRY_LINE_WAIT: begin
            if (!line_blocked[e]) begin
              entry_state[e] <= ENTRY_REQUEST;
            end
          end

          // A back-invalidate of the line taken before the request is
          // presented sends the entry back to wait for its answer.
          ENTRY_REQUEST: begin
            if (l2_request_valid && req_ready_in && (l2_request_id == 3'(e))) begin
              entry_error[e] <= 1'b0;
              entry_state[e] <= ENTRY_FILL;
            end else if (line_probed[e] && !(l2_request_valid && (l2_request_id == 3'(e)))) begin
              entry_state[e] <= ENTRY_LINE_WAIT;
            end
          end

          ENTRY_FILL: begin
            if (install_done && (install_entry == 3'(e))) begin
              entry_pending[e] <= 1'b0;
              entry_state[e]   <= ENTRY_IDLE;
            end
          end

          ENTRY_FINISH: begin
            if (fill_done_load && (fill_done_next_entry == 3'(e))) begin
              entry_state[e] <= ENTRY_IDLE;
            end
          end

          default: begin
          end
        endcase

        // a fill error marks the line
        if (fill_in_valid && (fill_in_id == 3'(e)) && fill_in_error) begin
          entry_error[e] <= 1'b1;
        end

        // allocation
        if (entry_allocate[e]) begin
          entry_state[e]        <= ENTRY_TAG;
          entry_meta[e]         <= request_meta;
          entry_behind[e]       <= request_behind;
          entry_behind_index[e] <= request_behind_index;
          entry_drop_valid[e]   <= 1'b0;
          entry_error[e]        <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Evict pulse
  // ==========================================================================
  // One line a pulse. Decisions of the entries at their tag read come first;
  // the back-invalidate and flush engines wait for a free cycle.
  logic binv_evict_granted;
  logic flush_evict_granted;

  always_comb begin
    evict_load          = 1'b0;
    evict_next_meta     = 1'b0;
    evict_next_set      = '0;
    evict_next_way      = '0;
    binv_evict_granted  = 1'b0;
    flush_evict_granted = 1'b0;
    if (entry_evict) begin
      evict_load      = 1'b1;
      evict_next_meta = entry_evict_meta;
      evict_next_set  = decide_set;
      evict_next_way  = decide_alias_hit   ? decide_alias_way
                      : decide_foreign_hit ? decide_foreign_way
                                           : decide_victim_way;
    end else if (binv_evict_request) begin
      evict_load         = 1'b1;
      evict_next_meta    = binv_evict_meta;
      evict_next_set     = binv_addr[11:6];
      evict_next_way     = binv_evict_way;
      binv_evict_granted = 1'b1;
    end else if (flush_wants_evict) begin
      evict_load          = 1'b1;
      evict_next_meta     = flush_step_meta;
      evict_next_set      = flush_set;
      evict_next_way      = flush_step_way;
      flush_evict_granted = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_valid <= 1'b0;
      evict_meta  <= 1'b0;
      evict_set   <= '0;
      evict_way   <= '0;
    end else begin
      evict_valid <= evict_load;
      evict_meta  <= evict_next_meta;
      evict_set   <= evict_next_set;
      evict_way   <= evict_next_way;
    end
  end

  // ==========================================================================
  // Line state flip-flops
  // ==========================================================================
  logic        clean_now;
  logic        clean_meta;
  logic [5:0]  clean_set;
  logic [2:0]  clean_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= '0;
      data_dirty <= '0;
      meta_valid <= '0;
      meta_dirty <= '0;
    end else begin

      // drains make their line dirty when granted
      if (drain_valid && drain_grant) begin
        if (drain_meta) begin
          meta_dirty[drain_row][drain_way[1:0]] <= 1'b1;
        end else begin
          data_dirty[drain_row][drain_way] <= 1'b1;
        end
      end

      // write-back read taken: the copy on its way is now the dirty one
      if (clean_now) begin
        if (clean_meta) begin
          meta_dirty[clean_set][clean_way[1:0]] <= 1'b0;
        end else begin
          data_dirty[clean_set][clean_way] <= 1'b0;
        end
      end

      // valid clears at the end of the evict pulse
      if (evict_valid) begin
        if (evict_meta) begin
          meta_valid[evict_set][evict_way[1:0]] <= 1'b0;
        end else begin
          data_valid[evict_set][evict_way] <= 1'b0;
        end
      end

      // a fill's line becomes valid after its tag write
      if (install_now) begin
        if (install_meta) begin
          meta_valid[install_set][install_way[1:0]] <= 1'b1;
          meta_dirty[install_set][install_way[1:0]] <= 1'b0;
        end else begin
          data_valid[install_set][install_way] <= 1'b1;
          data_dirty[install_set][install_way] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // L2 requests
  // ==========================================================================
  // The L2 states its readiness one cycle ahead: a request is taken at an
  // edge where l2_req_valid is high and l2_req_ready was high at the edge
  // before. The pin is registered first, so that it reaches no logic.
  always_ff @(posedge clk) begin
    req_ready_in <= l2_req_ready;
  end

  // Entries are sent in turn from the one after the one sent last, so an
  // entry that is ready waits for at most ENTRIES - 1 others, however few
  // requests the L2 holds. In the cycle after a back-invalidate is taken no
  // request is loaded, since the entries see its line only from then on.
  // A request is loaded only at an edge where binv_ready is low, because an
  // acceptance at that same edge cannot be seen before the pins change.
  logic [ENTRIES-1:0] request_after;
  logic [ENTRIES-1:0] request_select;

  always_comb begin
    logic [ENTRIES-1:0] candidates;
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] lower;
    logic [ENTRIES-1:0] lower_upper;
    for (int e = 0; e < ENTRIES; e++) begin
      candidates[e] = (entry_state[e] == ENTRY_REQUEST) && !(l2_request_valid && (l2_request_id == 3'(e)));
    end
    upper       = candidates & request_after;
    lower       = '0;
    lower_upper = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      lower[e]       = lower[e-1] | candidates[e-1];
      lower_upper[e] = lower_upper[e-1] | upper[e-1];
    end
    request_select  = (upper != '0) ? (upper & ~lower_upper) : (candidates & ~lower);
    l2_request_due  = (candidates != '0) && (!l2_request_valid || req_ready_in);
    l2_request_load = (candidates != '0) && !binv_ready && !(binv_in_taken && binv_in_valid);
    l2_request_pick = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (request_select[e]) begin
        l2_request_pick = l2_request_pick | 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_request_valid <= 1'b0;
      l2_request_id    <= '0;
      request_after    <= '1;
    end else if (!l2_request_valid || req_ready_in) begin
      l2_request_valid <= l2_request_load;
      l2_request_id    <= l2_request_pick;
      if (l2_request_load) begin
        request_after <= ~((request_select << 1) - ENTRIES'(1));
      end
    end
  end

  // The pin registers load with the entry's copies above but drive the pins
  // alone, so that they can stand beside them. A clock gate holds them in
  // place of a multiplexer, which would read each register back.
  logic l2_request_clk;

  lsu_clock_gate u_l2_request_gate (
    .clk         (clk),
    .enable      (reset || !l2_request_valid || req_ready_in),
    .test_enable (scan_en),
    .gated_clk   (l2_request_clk)
  );

  always_ff @(posedge l2_request_clk) begin
    if (reset) begin
      l2_req_valid <= 1'b0;
      l2_req_id    <= '0;
      l2_req_addr  <= '0;
    end else begin
      l2_req_valid <= l2_request_load;
      l2_req_id    <= l2_request_pick;
      l2_req_addr  <= entry_physical[l2_request_pick];
    end
  end

  // ==========================================================================
  // Fill beats
  // ==========================================================================
  // The fill pins land in flip-flops with no logic ahead, so every beat
  // reaches its buffer one cycle after the pins. The data register's clock
  // gate is open while a fill is outstanding, which depends on registers
  // alone. The beat counts against the L2's credits while it waits there, so
  // a buffer is always free for it.
  logic         fill_expected;
  logic         fill_in_clk;
  logic         fill_in_beat;
  logic [255:0] fill_in_data;

  always_comb begin
    fill_expected = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      fill_expected = fill_expected | (entry_state[e] == ENTRY_FILL);
    end
  end

  // No reset: the L2 sends no beat while the block is in reset, and every
  // reader of these registers is reset itself.
  always_ff @(posedge clk) begin
    fill_in_valid <= l2_fill_valid;
    fill_in_id    <= l2_fill_id;
    fill_in_beat  <= l2_fill_beat;
    fill_in_error <= l2_fill_error;
  end

  lsu_clock_gate u_fill_in_gate (
    .clk         (clk),
    .enable      (fill_expected),
    .test_enable (scan_en),
    .gated_clk   (fill_in_clk)
  );

  always_ff @(posedge fill_in_clk) begin
    fill_in_data <= l2_fill_data;
  end

  // Beats are written to the banks in arrival order. A beat's credit goes
  // back once its bank write is granted, and the last beat of a line waits
  // for the line's tag write, so credits return in the order the beats came.
  for (genvar b = 0; b < FILL_BEATS; b++) begin : g_fill_buffer
    logic write_enable;
    logic gated_clk;
    logic [255:0] beat_q;

    assign write_enable = fill_in_valid && (fill_tail == 2'(b));

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      beat_q <= fill_in_data;
    end

    assign fill_buffer[b] = beat_q;
  end

  logic head_write_granted;
  logic fill_credit_next;
  logic head_is_second;

  assign head_capture       = (fill_count != 3'd0) && (fill_head_state == FILL_HEAD_NEW);
  assign head_write_request = (fill_count != 3'd0) && (fill_head_state == FILL_HEAD_WRITE);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer_entry <= '0;
      fill_buffer_beat  <= '0;
      fill_buffer_meta  <= '0;
      fill_head         <= '0;
      fill_tail         <= '0;
      fill_count        <= '0;
      fill_head_state   <= FILL_HEAD_NEW;
      l2_fill_credit    <= 1'b0;
    end else begin
      if (fill_in_valid) begin
        fill_buffer_entry[fill_tail] <= fill_in_id;
        fill_buffer_beat[fill_tail]  <= fill_in_beat;
        fill_buffer_meta[fill_tail]  <= entry_meta[fill_in_id];
        fill_tail                    <= fill_tail + 2'd1;
      end
      fill_count <= fill_count + 3'(fill_in_valid) - 3'(head_pop);
      if (head_pop) begin
        fill_head <= fill_head + 2'd1;
      end

      case (fill_head_state)
        FILL_HEAD_NEW: begin
          if (fill_count != 3'd0) begin
            fill_head_state <= FILL_HEAD_WRITE;
          end
        end
        FILL_HEAD_WRITE: begin
          if (head_write_granted) begin
            fill_head_state <= head_is_second ? FILL_HEAD_INSTALL : FILL_HEAD_NEW;
          end
        end
        default: begin
          if (head_pop) begin
            fill_head_state <= FILL_HEAD_NEW;
          end
        end
      endcase

      l2_fill_credit <= head_pop;
    end
  end

  // the second beat of a line to reach the head is its last
  logic [ENTRIES-1:0] entry_first_written;

  assign head_is_second = entry_first_written[head_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_first_written <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (head_write_granted && (head_entry == 3'(e))) begin
          entry_first_written[e] <= !entry_first_written[e];
        end
      end
    end
  end

  logic       bank_owner_fill;

  // errored lines are not written, the beat only passes through
  assign head_write_granted = head_write_request && (head_error || (bank_owner_fill && bank_grant));

  assign head_pop = (head_write_granted && !head_is_second) || install_done;

  // ==========================================================================
  // Bank port
  // ==========================================================================
  logic       bank_owner_wb;
  logic       bank_wb_index;
  logic [3:0] read_return_valid;
  logic [3:0] read_return_index;
  logic       wb_read_pick_valid;
  logic       wb_read_pick;

  always_comb begin
    wb_read_pick_valid = 1'b0;
    wb_read_pick       = 1'b0;
    for (int w = WB_LINES - 1; w >= 0; w--) begin
      if (wb_busy[w] && wb_read_wanted[w]) begin
        wb_read_pick_valid = 1'b1;
        wb_read_pick       = 1'(w);
      end
    end
  end

  assign clean_now  = bank_valid && bank_grant && bank_owner_wb;
  assign clean_meta = bank_meta;
  assign clean_set  = bank_row;
  assign clean_way  = bank_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid      <= 1'b0;
      bank_meta       <= 1'b0;
      bank_write      <= 1'b0;
      bank_mask       <= '0;
      bank_row        <= '0;
      bank_way        <= '0;
      bank_owner_fill <= 1'b0;
      bank_owner_wb   <= 1'b0;
      bank_wb_index   <= 1'b0;
    end else if (!bank_valid || bank_grant) begin
      bank_valid      <= 1'b0;
      bank_owner_fill <= 1'b0;
      bank_owner_wb   <= 1'b0;
      if (head_write_request && !head_error && !(bank_valid && bank_owner_fill)) begin
        bank_valid      <= 1'b1;
        bank_owner_fill <= 1'b1;
        bank_meta       <= entry_meta[head_entry];
        bank_write      <= 1'b1;
        bank_mask       <= head_beat ? 8'hF0 : 8'h0F;
        bank_row        <= entry_set[head_entry];
        bank_way        <= entry_way[head_entry];
      end else if (wb_read_pick_valid && !(bank_valid && bank_owner_wb)) begin
        bank_valid      <= 1'b1;
        bank_owner_wb   <= 1'b1;
        bank_wb_index   <= wb_read_pick;
        bank_meta       <= wb_read_meta[wb_read_pick];
        bank_write      <= 1'b0;
        bank_mask       <= 8'hFF;
        bank_row        <= wb_read_set[wb_read_pick];
        bank_way        <= wb_read_way[wb_read_pick];
      end
    end
  end

  // a fill beat goes to both halves of the row, its mask picks one
  logic         bank_fill_load;
  logic         bank_fill_clk;
  logic [255:0] bank_beat;

  assign bank_fill_load = (!bank_valid || bank_grant) && head_write_request && !head_error
                       && !(bank_valid && bank_owner_fill);

  lsu_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_fill_load),
    .test_enable (scan_en),
    .gated_clk   (bank_fill_clk)
  );

  always_ff @(posedge bank_fill_clk) begin
    bank_beat <= head_data;
  end

  assign bank_data = {bank_beat, bank_beat};

  // a read granted in cycle t returns in t+4
  always_ff @(posedge clk) begin
    if (reset) begin
      read_return_valid <= '0;
      read_return_index <= '0;
    end else begin
      read_return_valid <= {read_return_valid[2:0], bank_valid && bank_grant && bank_owner_wb};
      read_return_index <= {read_return_index[2:0], bank_wb_index};
    end
  end

  // ==========================================================================
  // Tag port
  // ==========================================================================
  logic       tag_pick_valid;
  logic [1:0] tag_pick_owner;
  logic [2:0] tag_pick_entry;
  logic       tag_pick_write;
  logic       install_request;

  assign install_request = (fill_head_state == FILL_HEAD_INSTALL) && !head_error;

  // Entries read their tags in turn from the one after the entry read last,
  // so one that waits is passed by at most ENTRIES - 1 others, however fast
  // the fills free and refill the lower entries.
  logic [ENTRIES-1:0] tag_after;
  logic [ENTRIES-1:0] tag_select;

  always_comb begin
    logic [ENTRIES-1:0] candidates;
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] lower;
    logic [ENTRIES-1:0] lower_upper;
    for (int e = 0; e < ENTRIES; e++) begin
      candidates[e] = (entry_state[e] == ENTRY_TAG) && !entry_behind[e];
    end
    upper       = candidates & tag_after;
    lower       = '0;
    lower_upper = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      lower[e]       = lower[e-1] | candidates[e-1];
      lower_upper[e] = lower_upper[e-1] | upper[e-1];
    end
    tag_select = (upper != '0) ? (upper & ~lower_upper) : (candidates & ~lower);
  end

  always_comb begin
    tag_pick_valid = 1'b0;
    tag_pick_owner = OWNER_ENTRY;
    tag_pick_entry = '0;
    tag_pick_write = 1'b0;
    if (install_request) begin
      tag_pick_valid = 1'b1;
      tag_pick_entry = head_entry;
      tag_pick_write = 1'b1;
    end else if (binv_state == BINV_TAG) begin
      tag_pick_valid = 1'b1;
      tag_pick_owner = OWNER_BINV;
    end else if (flush_state == FLUSH_TAG) begin
      tag_pick_valid = 1'b1;
      tag_pick_owner = OWNER_FLUSH;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (tag_select[e]) begin
          tag_pick_valid = 1'b1;
          tag_pick_entry = tag_pick_entry | 3'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_after <= '1;
    end else if (!tag_done && !tag_busy && tag_pick_valid && (tag_pick_owner == OWNER_ENTRY) && !tag_pick_write) begin
      tag_after <= ~((tag_select << 1) - ENTRIES'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid    <= 1'b0;
      tag_busy     <= 1'b0;
      tag_owner      <= OWNER_ENTRY;
      tag_entry      <= '0;
      tag_entry_meta <= 1'b0;
      probe_tag      <= '0;
      tag_data     <= 1'b0;
      tag_meta     <= 1'b0;
      tag_write    <= 1'b0;
      tag_set      <= '0;
      tag_data_way <= '0;
      tag_meta_way <= '0;
      tag_data_tag <= '0;
      tag_meta_tag <= '0;
    end else if (tag_done) begin
      tag_valid <= 1'b0;
      tag_busy  <= 1'b0;
    end else if (!tag_busy && tag_pick_valid) begin
      tag_valid    <= 1'b1;
      tag_busy     <= 1'b1;
      tag_owner      <= tag_pick_owner;
      tag_entry      <= tag_pick_entry;
      tag_entry_meta <= entry_meta[tag_pick_entry];
      probe_tag      <= (tag_pick_owner == OWNER_BINV) ? binv_addr[39:12]
                                                       : entry_physical[tag_pick_entry][39:12];
      tag_write    <= tag_pick_write;
      tag_data     <= tag_pick_write ? !entry_meta[tag_pick_entry] : 1'b1;
      tag_meta     <= tag_pick_write ? entry_meta[tag_pick_entry] : 1'b1;
      tag_data_way <= entry_way[tag_pick_entry];
      tag_meta_way <= entry_way[tag_pick_entry][1:0];
      tag_data_tag <= entry_physical[tag_pick_entry][39:12];
      tag_meta_tag <= {cfg_asid, entry_line[tag_pick_entry][33:6]};
      case (tag_pick_owner)
        OWNER_BINV:  tag_set <= binv_addr[11:6];
        OWNER_FLUSH: tag_set <= flush_set;
        default:     tag_set <= entry_physical[tag_pick_entry][11:6];
      endcase
    end
  end

  // ==========================================================================
  // Installing a fill
  // ==========================================================================
  assign install_done  = (fill_head_state == FILL_HEAD_INSTALL)
                      && (head_error || (tag_done_entry && tag_write));
  assign install_entry = head_entry;
  assign install_now   = install_done && !head_error;
  assign install_meta  = entry_meta[install_entry];
  assign install_set   = entry_set[install_entry];
  assign install_way   = entry_way[install_entry];

  // ==========================================================================
  // Fill done pulse
  // ==========================================================================
  logic [ENTRIES-1:0] finish_wanted;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      finish_wanted[e] = entry_state[e] == ENTRY_FINISH;
    end
  end

  // a hit found at the tag read waits for a cycle without a fill to report
  always_comb begin
    fill_done_load       = 1'b0;
    fill_done_next_entry = install_entry;
    fill_done_next_error = head_error;
    if (install_done) begin
      fill_done_load = 1'b1;
    end else begin
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (finish_wanted[e]) begin
          fill_done_load       = 1'b1;
          fill_done_next_entry = 3'(e);
          fill_done_next_error = 1'b0;
        end
      end
    end
    fill_done_next_meta = entry_meta[fill_done_next_entry];
    fill_done_next_line = entry_line[fill_done_next_entry];
    fill_done_next_way  = entry_way[fill_done_next_entry];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_done_valid <= 1'b0;
      fill_done_meta  <= 1'b0;
      fill_done_line  <= '0;
      fill_done_way   <= '0;
      fill_done_error <= 1'b0;
    end else begin
      fill_done_valid <= fill_done_load;
      fill_done_meta  <= fill_done_next_meta;
      fill_done_line  <= fill_done_next_line;
      fill_done_way   <= fill_done_next_way;
      fill_done_error <= fill_done_next_error;
    end
  end


  // ==========================================================================
  // Waiting slots: allocation, capture and wake-up
  // ==========================================================================
  logic [SLOTS-1:0] slot_free_vector;
  logic [3:0]       first_free;
  logic [3:0]       second_free;
  logic             first_found;
  logic             second_found;

  always_comb begin
    first_free   = '0;
    second_free  = '0;
    first_found  = 1'b0;
    second_found = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_free_vector[s] = !slot_valid[s];
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free_vector[s]) begin
        first_free  = 4'(s);
        first_found = 1'b1;
      end
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free_vector[s] && (4'(s) != first_free)) begin
        second_free  = 4'(s);
        second_found = 1'b1;
      end
    end
  end

  // first-pass waits take free slots, pipe 0 first
  logic [1:0]       first_pass;
  logic [1:0][3:0]  new_slot;

  always_comb begin
    for (int pipe = 0; pipe < 2; pipe++) begin
      first_pass[pipe] = load_wait_valid[pipe] && !load_replay[pipe];
    end
    new_slot[0] = first_free;
    new_slot[1] = first_pass[0] ? second_free : first_free;
  end

  // the slot that a load outcome names this cycle
  logic [SLOTS-1:0]      slot_wait_now;
  logic [SLOTS-1:0]      slot_wait_pipe;
  logic [SLOTS-1:0]      slot_new;
  logic [SLOTS-1:0]      slot_done_now;

  always_comb begin
    slot_wait_now  = '0;
    slot_wait_pipe = '0;
    slot_new       = '0;
    slot_done_now  = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (first_pass[pipe]) begin
        slot_wait_now[new_slot[pipe]]  = 1'b1;
        slot_wait_pipe[new_slot[pipe]] = 1'(pipe);
        slot_new[new_slot[pipe]]       = 1'b1;
      end
      if (load_wait_valid[pipe] && load_replay[pipe]) begin
        slot_wait_now[load_slot[pipe]]  = 1'b1;
        slot_wait_pipe[load_slot[pipe]] = 1'(pipe);
      end
      if (load_done_valid[pipe] && load_replay[pipe]) begin
        slot_done_now[load_slot[pipe]] = 1'b1;
      end
    end
  end

  // load fields, written at the first pass through one clock gate a slot;
  // the pipes translate with 4 KB pages, so pa[11:0] is kept only in va
  logic [SLOTS-1:0][MARK_BITS-1:0] slot_mark_q;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_payload
    logic write_enable;
    logic gated_clk;
    logic from_pipe;
    logic [7:0]  id_q;
    logic [43:0] va_q;
    logic [39:12] page_q;
    logic [1:0]  size_q;
    logic        signed_q;
    logic [MARK_BITS-1:0] mark_q;

    assign write_enable = slot_new[s];
    assign from_pipe    = slot_wait_pipe[s];

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id_q      <= load_id[from_pipe];
      va_q      <= load_va[from_pipe];
      page_q    <= load_pa[from_pipe][39:12];
      size_q    <= load_size[from_pipe];
      signed_q  <= load_signed[from_pipe];
      mark_q    <= load_mark[from_pipe];
    end

    assign slot_id[s]      = id_q;
    assign slot_va[s]      = va_q;
    assign slot_pa[s]      = {page_q, va_q[11:0]};
    assign slot_size[s]    = size_q;
    assign slot_signed[s]  = signed_q;
    assign slot_mark_q[s]  = mark_q;
  end

  // seen by the store queue's drain block
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_mark[s]    = slot_mark_q[s];
      slot_word[s]    = slot_pa[s][39:3];
      slot_mask[s]    = lane_mask(slot_size[s], slot_pa[s][2:0]);
      slot_granule[s] = slot_va[s][43:4];
    end
  end

  // staging of one slot's line request
  logic             stage_pick_valid;
  logic [3:0]       stage_pick;
  logic             stage_pick_meta;
  logic             stage_take;
  logic             stage_merge_done;
  logic             stage_load;

  assign stage_take       = stage_valid && request_taken && !request_from_sq;
  assign stage_merge_done = fill_done_load && (fill_done_next_entry == request_entry);

  // Slots that need a line are taken in turn from the one after the last
  // staged, so a slot waits for at most SLOTS - 1 other stagings. Each
  // slot's line is chosen ahead of the pick.
  logic [SLOTS-1:0] stage_select;
  logic [SLOTS-1:0] stage_after;
  logic [39:6]      stage_pick_line;
  logic [25:12]     stage_pick_low;
  logic             stage_pick_carry;

  always_comb begin
    logic [SLOTS-1:0] candidates;
    logic [SLOTS-1:0] upper;
    logic [SLOTS-1:0] lower;
    logic [SLOTS-1:0] lower_upper;
    for (int s = 0; s < SLOTS; s++) begin
      candidates[s] = slot_valid[s] && (slot_need_data[s] || slot_need_meta[s]);
    end
    upper = candidates & stage_after;
    lower = '0;
    lower_upper = '0;
    for (int s = 1; s < SLOTS; s++) begin
      lower[s]       = lower[s-1] | candidates[s-1];
      lower_upper[s] = lower_upper[s-1] | upper[s-1];
    end
    stage_select     = (upper != '0) ? (upper & ~lower_upper) : (candidates & ~lower);
    stage_pick_valid = candidates != '0;
    stage_pick       = '0;
    stage_pick_meta  = 1'b0;
    stage_pick_line  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (stage_select[s]) begin
        stage_pick      = stage_pick | 4'(s);
        stage_pick_meta = stage_pick_meta | !slot_need_data[s];
        stage_pick_line = stage_pick_line | (slot_need_data[s] ? slot_pa[s][39:6] : slot_va[s][43:10]);
      end
    end
    {stage_pick_carry, stage_pick_low} = {1'b0, stage_pick_line[25:12]}
                                       + {1'b0, (stage_pick_meta ? cfg_shadow_base[25:12] : 14'd0)};
  end

  assign stage_load = stage_pick_valid && (!stage_valid || stage_take);

  // slots above the last one staged
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_after <= '1;
    end else if (stage_load) begin
      stage_after <= ~((stage_select << 1) - SLOTS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_slot  <= '0;
      stage_meta  <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      stage_slot  <= stage_pick;
      stage_meta  <= stage_pick_meta;
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

  // The page sum of a staged metadata line is split over the load and the
  // take: the low half is added before the register, the high half after.
  logic [25:12] stage_low;
  logic         stage_carry;

  assign stage_physical = {stage_line[33:20] + (stage_meta ? cfg_shadow_base[39:26] : 14'd0) + 14'(stage_carry),
                           stage_low, stage_line[5:0]};

  // the staged lines, read only while the stage is valid
  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_line     <= stage_pick_line;
      stage_low      <= stage_pick_low;
      stage_carry    <= stage_pick_carry;
    end
  end

  // fill beat and completion seen by the slots
  logic [63:0] head_word   [SLOTS];
  logic [7:0]  head_byte   [SLOTS];
  logic [SLOTS-1:0] capture_data;
  logic [SLOTS-1:0] capture_meta;
  logic [SLOTS-1:0] done_data;
  logic [SLOTS-1:0] done_meta;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      capture_data[s] = head_capture && slot_valid[s] && slot_wait_data[s]
                     && (slot_data_entry[s] == head_entry) && !slot_data_valid[s]
                     && (slot_pa[s][5] == head_beat);
      capture_meta[s] = head_capture && slot_valid[s] && slot_wait_meta[s]
                     && (slot_meta_entry[s] == head_entry) && !slot_meta_valid[s]
                     && (slot_va[s][9] == head_beat);
      done_data[s]    = fill_done_load && slot_wait_data[s] && (slot_data_entry[s] == fill_done_next_entry);
      done_meta[s]    = fill_done_load && slot_wait_meta[s] && (slot_meta_entry[s] == fill_done_next_entry);
    end
  end

  // A data line's beat is captured as a word and a metadata line's beat as
  // a byte, so the kind of the head's line picks the word. A byte is
  // captured only while the slot holds none, and a drain updates only a
  // held byte, so the two share one byte select.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0] byte_source;
      head_word[s] = head_data[(head_meta ? slot_va[s][8:7] : slot_pa[s][4:3])*64 +: 64];
      byte_source  = slot_meta_valid[s] ? drain_data : head_word[s];
      head_byte[s] = byte_source[slot_va[s][6:4]*8 +: 8];
    end
  end

  // drains of older entries land in the captured copies
  function automatic logic [63:0] merge_lanes(logic [63:0] old_word, logic [63:0] new_word,
                                              logic [7:0] lanes);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[lane*8 +: 8] = lanes[lane] ? new_word[lane*8 +: 8] : old_word[lane*8 +: 8];
    end
    return result;
  endfunction

  logic drain_seen;

  assign drain_seen = drain_valid && drain_grant;

  // captured words: a new wait, a fill beat or an older drain writes them
  logic [SLOTS-1:0]       slot_data_write;
  logic [SLOTS-1:0][63:0] slot_data_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic drain_hit;
      drain_hit = drain_seen && !drain_meta && slot_valid[s] && (slot_pa[s][39:3] == drain_word)
               && (slot_data_valid[s] || slot_wait_now[s]);
      // A replay that waits again keeps the slot's own copy, which took
      // every drain while the load was in the pipe.
      slot_data_next[s] = (slot_wait_now[s] && !slot_data_valid[s]) ? load_data[slot_wait_pipe[s]] : slot_data[s];
      if (capture_data[s] && !head_error) begin
        slot_data_next[s] = head_word[s];
      end
      if (drain_hit) begin
        slot_data_next[s] = merge_lanes(slot_data_next[s], drain_data, drain_mask);
      end
      slot_data_write[s] = slot_wait_now[s] || (capture_data[s] && !head_error) || drain_hit;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_data
    logic        gated_clk;
    logic [63:0] data_q;

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_data_write[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= slot_data_next[s];
    end

    assign slot_data[s] = data_q;
  end

  // replay presentation, one register a pipe
  logic [1:0]            replay_load;
  logic [1:0][3:0]       replay_pick;
  logic [1:0][SLOTS-1:0] replay_select;
  logic [SLOTS-1:0]      slot_ready;
  logic [1:0][SLOTS-1:0] replay_held;
  logic [SLOTS-1:0]      stage_held;

  // slots in a valid replay register or in the staging register, one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_held <= '0;
      stage_held  <= '0;
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (!replay_valid[pipe] || replay_accept[pipe]) begin
          replay_held[pipe] <= replay_select[pipe];
        end
      end
      if (stage_load) begin
        stage_held <= SLOTS'(1) << stage_pick;
      end else if (stage_take) begin
        stage_held <= '0;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s] = slot_valid[s] && !slot_replaying[s]
                   && !slot_need_data[s] && !slot_need_meta[s]
                   && !slot_wait_data[s] && !slot_wait_meta[s]
                   && (slot_delay[s] == 2'd0)
                   && !stage_held[s] && !replay_held[0][s] && !replay_held[1][s];
    end
    // lowest ready slot of each pipe, one-hot, so the fields need no decode
    for (int pipe = 0; pipe < 2; pipe++) begin
      logic [SLOTS-1:0] candidates;
      logic [SLOTS-1:0] lower;
      candidates = slot_ready & (pipe == 0 ? ~slot_pipe : slot_pipe);
      lower      = '0;
      for (int s = 1; s < SLOTS; s++) begin
        lower[s] = lower[s-1] | candidates[s-1];
      end
      replay_select[pipe] = candidates & ~lower;
      replay_load[pipe]   = candidates != '0;
      replay_pick[pipe]   = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (replay_select[pipe][s]) begin
          replay_pick[pipe] = replay_pick[pipe] | 4'(s);
        end
      end
    end
  end

  // fields of the selected slot
  logic [1:0][7:0]           pick_id;
  logic [1:0][43:0]          pick_va;
  logic [1:0][39:0]          pick_pa;
  logic [1:0][1:0]           pick_size;
  logic [1:0]                pick_signed;
  logic [1:0][MARK_BITS-1:0] pick_mark;
  logic [1:0]                pick_data_valid;
  logic [1:0][63:0]          pick_data;
  logic [1:0]                pick_meta_valid;
  logic [1:0][7:0]           pick_meta;
  logic [1:0]                pick_error;

  always_comb begin
    pick_id         = '0;
    pick_va         = '0;
    pick_pa         = '0;
    pick_size       = '0;
    pick_signed     = '0;
    pick_mark       = '0;
    pick_data_valid = '0;
    pick_data       = '0;
    pick_meta_valid = '0;
    pick_meta       = '0;
    pick_error      = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (replay_select[pipe][s]) begin
          pick_id[pipe]         = pick_id[pipe] | slot_id[s];
          pick_va[pipe]         = pick_va[pipe] | slot_va[s];
          pick_pa[pipe]         = pick_pa[pipe] | slot_pa[s];
          pick_size[pipe]       = pick_size[pipe] | slot_size[s];
          pick_signed[pipe]     = pick_signed[pipe] | slot_signed[s];
          pick_mark[pipe]       = pick_mark[pipe] | slot_mark_q[s];
          pick_data_valid[pipe] = pick_data_valid[pipe] | slot_data_valid[s];
          pick_data[pipe]       = pick_data[pipe] | slot_data[s];
          pick_meta_valid[pipe] = pick_meta_valid[pipe] | slot_meta_valid[s];
          pick_meta[pipe]       = pick_meta[pipe] | slot_meta[s];
          pick_error[pipe]      = pick_error[pipe] | slot_error[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid      <= '0;
      slot_pipe       <= '0;
      slot_data_valid <= '0;
      slot_meta_valid <= '0;
      slot_error      <= '0;
      slot_need_data  <= '0;
      slot_need_meta  <= '0;
      slot_wait_data  <= '0;
      slot_data_entry <= '0;
      slot_wait_meta  <= '0;
      slot_meta_entry <= '0;
      slot_delay      <= '0;
      slot_replaying  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic pipe;
        pipe = slot_wait_pipe[s];

        if (slot_delay[s] != 2'd0) begin
          slot_delay[s] <= slot_delay[s] - 2'd1;
        end

        // a load outcome that waits: a new slot, or a replay waiting again
        if (slot_wait_now[s]) begin
          slot_valid[s]      <= 1'b1;
          slot_replaying[s]  <= 1'b0;
          slot_need_data[s]  <= load_data_miss[pipe];
          slot_need_meta[s]  <= load_meta_miss[pipe];
          slot_wait_data[s]  <= 1'b0;
          slot_wait_meta[s]  <= 1'b0;
          slot_delay[s]      <= (load_data_miss[pipe] || load_meta_miss[pipe]) ? 2'd0 : 2'(RETRY_DELAY);
          slot_data_valid[s] <= slot_data_valid[s] || load_data_valid[pipe];
          slot_meta_valid[s] <= slot_meta_valid[s] || load_meta_valid[pipe];
          if (slot_new[s]) begin
            slot_pipe[s]  <= pipe;
            slot_error[s] <= 1'b0;
          end
        end

        // line captured from the fill beat at the head
        if (capture_data[s]) begin
          if (head_error) begin
            slot_error[s] <= 1'b1;
          end else begin
            slot_data_valid[s] <= 1'b1;
          end
        end
        if (capture_meta[s]) begin
          if (head_error) begin
            slot_error[s] <= 1'b1;
          end else begin
            slot_meta_valid[s] <= 1'b1;
          end
        end

        // the line's miss entry is done
        if (done_data[s]) begin
          slot_wait_data[s] <= 1'b0;
          if (fill_done_next_error) begin
            slot_error[s] <= 1'b1;
          end
        end
        if (done_meta[s]) begin
          slot_wait_meta[s] <= 1'b0;
          if (fill_done_next_error) begin
            slot_error[s] <= 1'b1;
          end
        end

        // line request staged, then taken by a miss entry
        if (stage_load && (stage_pick == 4'(s))) begin
          if (stage_pick_meta) begin
            slot_need_meta[s] <= 1'b0;
          end else begin
            slot_need_data[s] <= 1'b0;
          end
        end
        // A request that merges into an entry in the cycle of its done pulse
        // would wait for that entry's next line, so the slot replays at once.
        if (stage_take && (stage_slot == 4'(s)) && !stage_merge_done) begin
          if (stage_meta) begin
            slot_wait_meta[s]  <= 1'b1;
            slot_meta_entry[s] <= request_entry;
          end else begin
            slot_wait_data[s]  <= 1'b1;
            slot_data_entry[s] <= request_entry;
          end
        end

        // replay taken by its pipe, then done
        for (int pipe_index = 0; pipe_index < 2; pipe_index++) begin
          if (replay_valid[pipe_index] && replay_accept[pipe_index]
              && (replay_slot[pipe_index] == 4'(s))) begin
            slot_replaying[s] <= 1'b1;
          end
        end
        if (slot_done_now[s]) begin
          slot_valid[s]      <= 1'b0;
          slot_replaying[s]  <= 1'b0;
          slot_need_data[s]  <= 1'b0;
          slot_need_meta[s]  <= 1'b0;
          slot_wait_data[s]  <= 1'b0;
          slot_wait_meta[s]  <= 1'b0;
          slot_data_valid[s] <= 1'b0;
          slot_meta_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Metadata bytes: a new wait, a fill beat or an older drain writes them.
  // The drain compare is kept last in front of the register.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic drain_hit;
      drain_hit = drain_seen && drain_meta && slot_valid[s] && slot_meta_valid[s]
               && (slot_va[s][43:7] == drain_word) && drain_mask[slot_va[s][6:4]];
      if (drain_hit || (capture_meta[s] && !head_error)) begin
        slot_meta[s] <= head_byte[s];
      end else if (slot_wait_now[s] && !slot_meta_valid[s]) begin
        slot_meta[s] <= load_meta[slot_wait_pipe[s]];
      end
    end
  end

  // Free slots for the pipes' ready rule. A first-pass wait takes a free
  // slot and a replay that is done frees its own, so the count follows from
  // the present one and this cycle's outcomes.
  logic [4:0] free_now;
  logic [4:0] free_next;

  always_comb begin
    free_now = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_now = free_now + 5'(!slot_valid[s]);
    end
    free_next = free_now;
    for (int pipe = 0; pipe < 2; pipe++) begin
      free_next = free_next - 5'(first_pass[pipe]) + 5'(load_done_valid[pipe] && load_replay[pipe]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '0;
    end else begin
      slot_free <= free_next;
    end
  end

  // load fields of the replay registers, taken whenever a register is free
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_replay_payload
    logic                 gated_clk;
    logic [7:0]           id_q;
    logic [43:0]          va_q;
    logic [39:12]         page_q;
    logic [1:0]           size_q;
    logic                 signed_q;
    logic [MARK_BITS-1:0] mark_q;

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!replay_valid[pipe] || replay_accept[pipe]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      id_q     <= pick_id[pipe];
      va_q     <= pick_va[pipe];
      page_q   <= pick_pa[pipe][39:12];
      size_q   <= pick_size[pipe];
      signed_q <= pick_signed[pipe];
      mark_q   <= pick_mark[pipe];
    end

    assign replay_id[pipe]     = id_q;
    assign replay_va[pipe]     = va_q;
    assign replay_pa[pipe]     = {page_q, va_q[11:0]};
    assign replay_size[pipe]   = size_q;
    assign replay_signed[pipe] = signed_q;
    assign replay_mark[pipe]   = mark_q;
  end

  // replay registers; a drain seen while one waits updates it too
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid      <= '0;
      replay_slot       <= '0;
      replay_data_valid <= '0;
      replay_data       <= '0;
      replay_meta_valid <= '0;
      replay_meta       <= '0;
      replay_error      <= '0;
    end else begin
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (!replay_valid[pipe] || replay_accept[pipe]) begin
          replay_valid[pipe]      <= replay_load[pipe];
          replay_slot[pipe]       <= replay_pick[pipe];
          replay_data_valid[pipe] <= pick_data_valid[pipe];
          replay_data[pipe]       <= pick_data[pipe];
          replay_meta_valid[pipe] <= pick_meta_valid[pipe];
          replay_meta[pipe]       <= pick_meta[pipe];
          replay_error[pipe]      <= pick_error[pipe];

          // The slot takes a drain of this cycle only in its own register,
          // so the copy picked from it takes the drain here too.
          if (drain_seen && !drain_meta && pick_data_valid[pipe]
              && (pick_pa[pipe][39:3] == drain_word)) begin
            replay_data[pipe] <= merge_lanes(pick_data[pipe], drain_data, drain_mask);
          end
          if (drain_seen && drain_meta && pick_meta_valid[pipe]
              && (pick_va[pipe][43:7] == drain_word) && drain_mask[pick_va[pipe][6:4]]) begin
            replay_meta[pipe] <= drain_data[pick_va[pipe][6:4]*8 +: 8];
          end
        end else begin
          if (drain_seen && !drain_meta && replay_data_valid[pipe]
              && (replay_pa[pipe][39:3] == drain_word)) begin
            replay_data[pipe] <= merge_lanes(replay_data[pipe], drain_data, drain_mask);
          end
          if (drain_seen && drain_meta && replay_meta_valid[pipe]
              && (replay_va[pipe][43:7] == drain_word) && drain_mask[replay_va[pipe][6:4]]) begin
            replay_meta[pipe] <= drain_data[replay_va[pipe][6:4]*8 +: 8];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Write-back lines
  // ==========================================================================
  // Allocation: a back-invalidate answer first, then a miss entry's victim
  // or alias copy, then the flush. Lines are sent oldest first, so an answer
  // never passes a victim of the same line.
  logic       copy_wanted;
  logic       binv_wb_granted;
  logic       flush_wb_granted;

  always_comb begin
    copy_wanted = 1'b0;
    copy_entry  = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == ENTRY_COPY) begin
        copy_wanted = 1'b1;
        copy_entry  = 3'(e);
      end
    end

    wb_alloc           = 1'b0;
    wb_alloc_kind      = WB_VICTIM;
    wb_alloc_addr      = '0;
    wb_alloc_read      = 1'b0;
    wb_alloc_read_meta = 1'b0;
    wb_alloc_read_set  = '0;
    wb_alloc_read_way  = '0;
    copy_grant         = 1'b0;
    binv_wb_granted    = 1'b0;
    flush_wb_granted   = 1'b0;
    if (wb_has_free) begin
      if (binv_wants_answer) begin
        wb_alloc           = 1'b1;
        wb_alloc_kind      = binv_answer_dirty ? WB_ANSWER_DATA : WB_ANSWER_EMPTY;
        wb_alloc_addr      = binv_addr;
        wb_alloc_read      = binv_answer_dirty;
        wb_alloc_read_meta = binv_answer_meta;
        wb_alloc_read_set  = binv_addr[11:6];
        wb_alloc_read_way  = binv_answer_way;
        binv_wb_granted    = 1'b1;
      end else if (copy_wanted) begin
        wb_alloc           = 1'b1;
        wb_alloc_addr      = entry_drop_physical[copy_entry];
        wb_alloc_read      = 1'b1;
        wb_alloc_read_meta = entry_drop_meta[copy_entry];
        wb_alloc_read_set  = entry_drop_physical[copy_entry][11:6];
        wb_alloc_read_way  = entry_drop_way[copy_entry];
        copy_grant         = 1'b1;
      end else if (flush_wants_wb) begin
        wb_alloc           = 1'b1;
        wb_alloc_addr      = flush_step_addr;
        wb_alloc_read      = 1'b1;
        wb_alloc_read_meta = flush_step_meta;
        wb_alloc_read_set  = flush_set;
        wb_alloc_read_way  = flush_step_way;
        flush_wb_granted   = 1'b1;
      end
    end
  end

  for (genvar w = 0; w < WB_LINES; w++) begin : g_wb_data
    logic write_enable;
    logic gated_clk;
    logic [511:0] data_q;

    assign write_enable = read_return_valid[3] && (read_return_index[3] == 1'(w)) && bank_read_valid;

    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data_q <= bank_read_data;
    end

    assign wb_line_data[w] = data_q;
  end

  // sending and credits
  logic       wb_send;
  logic       wb_send_index;
  logic       credit_index;
  logic       credit_found;

  always_comb begin
    wb_send       = 1'b0;
    wb_send_index = wb_oldest;
    for (int k = 1; k >= 0; k--) begin
      if (wb_busy[wb_oldest ^ 1'(k)] && wb_loaded[wb_oldest ^ 1'(k)]
          && (wb_sent[wb_oldest ^ 1'(k)] != wb_beats(wb_kind[wb_oldest ^ 1'(k)]))
          && ((k == 0) || !wb_busy[wb_oldest]
              || (wb_sent[wb_oldest] == wb_beats(wb_kind[wb_oldest])))) begin
        wb_send       = 1'b1;
        wb_send_index = wb_oldest ^ 1'(k);
      end
    end
    if (wb_credits == 3'd0) begin
      wb_send = 1'b0;
    end

    // credits come back in beat order
    credit_found = 1'b0;
    credit_index = wb_oldest;
    for (int k = 1; k >= 0; k--) begin
      if (wb_busy[wb_oldest ^ 1'(k)] && (wb_credited[wb_oldest ^ 1'(k)] != wb_sent[wb_oldest ^ 1'(k)])) begin
        credit_found = 1'b1;
        credit_index = wb_oldest ^ 1'(k);
      end
    end
  end

  // The write-back credit pulse is registered first: the link's budget
  // leaves little of the cycle, and the credit count stands in the middle
  // of the die, far from the pin. A credit then counts one cycle later,
  // which only delays the next beat. The register has no reset, since the
  // L2 returns no credit while the block is in reset.
  logic wb_credit_in;

  always_ff @(posedge clk) begin
    wb_credit_in <= l2_wb_credit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_busy        <= '0;
      wb_kind        <= '0;
      wb_addr        <= '0;
      wb_loaded      <= '0;
      wb_read_wanted <= '0;
      wb_read_meta   <= '0;
      wb_read_set    <= '0;
      wb_read_way    <= '0;
      wb_sent        <= '0;
      wb_credited    <= '0;
      wb_oldest      <= 1'b0;
      wb_credits     <= 3'(WB_CREDITS);
      l2_wb_valid    <= 1'b0;
      l2_wb_kind     <= '0;
      l2_wb_addr     <= '0;
      l2_wb_beat     <= 1'b0;
    end else begin
      wb_credits <= wb_credits - 3'(wb_send) + 3'(wb_credit_in);

      for (int w = 0; w < WB_LINES; w++) begin
        if (bank_valid && bank_grant && bank_owner_wb && (bank_wb_index == 1'(w))) begin
          wb_read_wanted[w] <= 1'b0;
        end
        if (read_return_valid[3] && (read_return_index[3] == 1'(w))) begin
          wb_loaded[w] <= 1'b1;
        end
        if (wb_send && (wb_send_index == 1'(w))) begin
          wb_sent[w] <= wb_sent[w] + 2'd1;
        end
        if (wb_credit_in && credit_found && (credit_index == 1'(w))) begin
          wb_credited[w] <= wb_credited[w] + 2'd1;
          if (wb_credited[w] + 2'd1 == wb_beats(wb_kind[w])) begin
            wb_busy[w] <= 1'b0;
            wb_oldest  <= !1'(w);
          end
        end
      end

      if (wb_alloc) begin
        wb_busy[wb_alloc_index]        <= 1'b1;
        wb_kind[wb_alloc_index]        <= wb_alloc_kind;
        wb_addr[wb_alloc_index]        <= wb_alloc_addr;
        wb_loaded[wb_alloc_index]      <= !wb_alloc_read;
        wb_read_wanted[wb_alloc_index] <= wb_alloc_read;
        wb_read_meta[wb_alloc_index]   <= wb_alloc_read_meta;
        wb_read_set[wb_alloc_index]    <= wb_alloc_read_set;
        wb_read_way[wb_alloc_index]    <= wb_alloc_read_way;
        wb_sent[wb_alloc_index]        <= '0;
        wb_credited[wb_alloc_index]    <= '0;
        if (!wb_busy[0] && !wb_busy[1]) begin
          wb_oldest <= wb_alloc_index;
        end
      end

      l2_wb_valid <= wb_send;
      l2_wb_kind  <= wb_kind[wb_send_index];
      l2_wb_addr  <= wb_addr[wb_send_index];
      l2_wb_beat  <= wb_sent[wb_send_index][0];
    end
  end

  logic wb_data_clk;

  lsu_clock_gate u_wb_out_gate (
    .clk         (clk),
    .enable      (wb_send),
    .test_enable (scan_en),
    .gated_clk   (wb_data_clk)
  );

  always_ff @(posedge wb_data_clk) begin
    l2_wb_data <= (wb_kind[wb_send_index] == WB_ANSWER_EMPTY) ? 256'd0
                : wb_line_data[wb_send_index][wb_sent[wb_send_index][0]*256 +: 256];
  end

  // ==========================================================================
  // Back-invalidate engine
  // ==========================================================================
  logic binv_victim_pending;

  // The pins land in flip-flops with no logic ahead, under a clock gate that
  // is open while ready is high. Ready falls one cycle after an acceptance,
  // so a second back-invalidate can be taken while the engine starts on the
  // first. It then waits in these registers, whose gate stays shut, and
  // ready stays low until the engine has taken it. binv_ready is an equal
  // copy of l2_binv_ready for the logic here, so that the pin's register
  // drives the pin alone. A request that waits for the request pins lowers
  // ready for one cycle, since a request is loaded only at an edge where no
  // back-invalidate can be accepted. The request term never holds ready low
  // in two cycles in a row, so an L2 that waits for an acceptance is served.
  logic        binv_in_clk;
  logic        binv_held;
  logic        binv_take;

  lsu_clock_gate u_binv_in_gate (
    .clk         (clk),
    .enable      (binv_ready),
    .test_enable (scan_en),
    .gated_clk   (binv_in_clk)
  );

  always_ff @(posedge binv_in_clk) begin
    binv_in_valid <= l2_binv_valid;
    binv_in_addr  <= l2_binv_addr;
  end

  always_ff @(posedge clk) begin
    binv_in_taken <= binv_ready;
  end

  assign binv_waiting = (binv_in_taken && binv_in_valid) || binv_held;
  assign binv_take    = binv_waiting && (binv_state == BINV_IDLE);

  always_comb begin
    binv_victim_pending = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (drop_pending[e] && !(settle_valid && (settle_entry == 3'(e)))
          && (entry_drop_physical[e] == binv_addr)) begin
        binv_victim_pending = 1'b1;
      end
    end
    if (settle_valid && drop_pending[settle_entry] && (settle_physical == binv_addr)) begin
      binv_victim_pending = 1'b1;
    end
    binv_blocked = binv_victim_pending;

    binv_evict_request = 1'b0;
    binv_evict_meta    = 1'b0;
    binv_evict_way     = '0;
    if (binv_state == BINV_DROP) begin
      if (binv_data_hit) begin
        binv_evict_request = 1'b1;
        binv_evict_way     = binv_data_way;
      end else begin
        for (int w = META_WAYS - 1; w >= 0; w--) begin
          if (binv_meta_drop[w]) begin
            binv_evict_request = 1'b1;
            binv_evict_meta    = 1'b1;
            binv_evict_way     = 3'(w);
          end
        end
      end
    end
    binv_wants_answer = binv_state == BINV_ANSWER;
  end

  logic       binv_data_found;
  logic [2:0] binv_data_found_way;
  logic [META_WAYS-1:0] binv_meta_found;
  logic       binv_meta_match;
  logic       binv_dirty_next;
  logic [1:0] binv_meta_match_way;

  // lines of other address spaces in the probed metadata set go too
  always_comb begin
    binv_data_found     = 1'b0;
    binv_data_found_way = '0;
    binv_meta_found     = '0;
    binv_meta_match     = 1'b0;
    binv_meta_match_way = '0;
    for (int w = 0; w < DATA_WAYS; w++) begin
      if (row_data_valid[w] && (row_data_tag[w] == probe_tag)) begin
        binv_data_found     = 1'b1;
        binv_data_found_way = 3'(w);
      end
    end
    for (int w = 0; w < META_WAYS; w++) begin
      if (row_meta_valid[w]) begin
        if (row_meta_tag[w][43:28] != cfg_asid) begin
          binv_meta_found[w] = 1'b1;
        end else if (row_meta_tag[w][27:0] == probe_meta_tag) begin
          binv_meta_found[w]  = 1'b1;
          binv_meta_match     = 1'b1;
          binv_meta_match_way = 2'(w);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      binv_state        <= BINV_IDLE;
      binv_addr         <= '0;
      binv_data_hit     <= 1'b0;
      binv_data_way     <= '0;
      binv_meta_drop    <= '0;
      binv_meta_hit     <= 1'b0;
      binv_meta_way     <= '0;
      binv_delay        <= '0;
      binv_answer_dirty <= 1'b0;
      binv_answer_meta  <= 1'b0;
      binv_answer_way   <= '0;
      binv_ready        <= 1'b0;
      l2_binv_ready     <= 1'b0;
      binv_held         <= 1'b0;
    end else begin
      binv_ready    <= binv_enable && (binv_state == BINV_IDLE) && !binv_waiting
                       && !(l2_request_due && binv_ready);
      l2_binv_ready <= binv_enable && (binv_state == BINV_IDLE) && !binv_waiting
                       && !(l2_request_due && binv_ready);
      binv_held     <= binv_waiting && !binv_take;

      case (binv_state)
        BINV_IDLE: begin
          if (binv_take) begin
            binv_addr  <= binv_in_addr;
            binv_state <= BINV_WAIT;
          end
        end

        // a dirty victim of this line must reach a write-back line first
        BINV_WAIT: begin
          if (!binv_blocked) begin
            binv_state <= BINV_TAG;
          end
        end

        // A miss that took this line as its victim while the probe waited
        // for the tag port sends it back to wait for the victim's copy.
        BINV_TAG: begin
          if (tag_done_binv && binv_blocked) begin
            binv_state <= BINV_WAIT;
          end else if (tag_done_binv) begin
            binv_data_hit  <= binv_data_found;
            binv_data_way  <= binv_data_found_way;
            binv_meta_drop <= binv_meta_found;
            binv_meta_hit  <= binv_meta_match;
            binv_meta_way  <= binv_meta_match_way;
            binv_state     <= BINV_DROP;
          end
        end

        BINV_DROP: begin
          if (binv_evict_granted) begin
            if (binv_evict_meta) begin
              binv_meta_drop[binv_evict_way[1:0]] <= 1'b0;
            end else begin
              binv_data_hit <= 1'b0;
            end
          end else if (!binv_evict_request) begin
            binv_delay <= 2'(DIRTY_DELAY - 1);
            binv_state <= BINV_SETTLE;
          end
        end

        // a drain granted up to the last pulse has set dirty by now
        BINV_SETTLE: begin
          if (binv_delay != 2'd0) begin
            binv_delay <= binv_delay - 2'd1;
          end else begin
            binv_answer_dirty <= binv_dirty_next && (binv_meta_hit || binv_data_found_keep);
            binv_answer_meta  <= binv_meta_hit;
            binv_answer_way   <= binv_meta_hit ? {1'b0, binv_meta_way} : binv_data_way;
            binv_state        <= BINV_ANSWER;
          end
        end

        BINV_ANSWER: begin
          if (binv_wb_granted) begin
            binv_state <= BINV_IDLE;
          end
        end

        default: begin
          binv_state <= BINV_IDLE;
        end
      endcase
    end
  end

  // The probed line's dirty bit, registered from next-cycle values so that
  // the answer reads no array. Drains set it, write-back reads and installs
  // clear it, in that order.
  always_ff @(posedge clk) begin
    logic       meta;
    logic [2:0] way;
    logic       dirty;
    meta  = binv_meta_hit;
    way   = binv_meta_hit ? {1'b0, binv_meta_way} : binv_data_way;
    dirty = meta ? meta_dirty[binv_addr[11:6]][way[1:0]] : data_dirty[binv_addr[11:6]][way];
    if (drain_valid && drain_grant && (drain_meta == meta) && (drain_row == binv_addr[11:6])
        && (meta ? (drain_way[1:0] == way[1:0]) : (drain_way == way))) begin
      dirty = 1'b1;
    end
    if (clean_now && (clean_meta == meta) && (clean_set == binv_addr[11:6])
        && (meta ? (clean_way[1:0] == way[1:0]) : (clean_way == way))) begin
      dirty = 1'b0;
    end
    if (install_now && (install_meta == meta) && (install_set == binv_addr[11:6])
        && (meta ? (install_way[1:0] == way[1:0]) : (install_way == way))) begin
      dirty = 1'b0;
    end
    binv_dirty_next <= dirty;
  end

  // the data way found by the probe, kept after its evict bit is cleared
  always_ff @(posedge clk) begin
    if (reset) begin
      binv_data_found_keep <= 1'b0;
    end else if (tag_done_binv) begin
      binv_data_found_keep <= binv_data_found;
    end
  end

  // ==========================================================================
  // Flush engine
  // ==========================================================================
  // Walks every set: dirty lines are written back, and the caches that the
  // request names are emptied. Back-invalidates go on meanwhile. Only a
  // dirty way needs its address, so the tags are read for that way alone.
  logic [DATA_WAYS-1:0] flush_row_data_valid;
  logic [DATA_WAYS-1:0] flush_row_data_dirty;
  logic [META_WAYS-1:0] flush_row_meta_valid;
  logic [META_WAYS-1:0] flush_row_meta_dirty;
  logic [DATA_WAYS-1:0] scan_data_todo;
  logic [META_WAYS-1:0] scan_meta_todo;
  logic                 step_found;
  logic                 step_wb_done;
  logic                 flush_wants_tag;

  always_comb begin
    flush_row_data_valid = data_valid[flush_set];
    flush_row_data_dirty = data_dirty[flush_set];
    flush_row_meta_valid = meta_valid[flush_set];
    flush_row_meta_dirty = meta_dirty[flush_set];

    for (int w = 0; w < DATA_WAYS; w++) begin
      scan_data_todo[w] = flush_data && flush_row_data_valid[w];
    end
    for (int w = 0; w < META_WAYS; w++) begin
      scan_meta_todo[w] = flush_row_meta_valid[w] && (flush_row_meta_dirty[w] || flush_invalidate_meta);
    end

    step_found      = 1'b0;
    flush_step_meta = 1'b0;
    flush_step_way  = '0;
    for (int w = DATA_WAYS - 1; w >= 0; w--) begin
      if (flush_data_todo[w]) begin
        step_found      = 1'b1;
        flush_step_meta = 1'b0;
        flush_step_way  = 3'(w);
      end
    end
    for (int w = META_WAYS - 1; w >= 0; w--) begin
      if (flush_meta_todo[w]) begin
        step_found      = 1'b1;
        flush_step_meta = 1'b1;
        flush_step_way  = 3'(w);
      end
    end
    flush_step_valid      = flush_step_meta ? flush_row_meta_valid[flush_step_way[1:0]]
                                            : flush_row_data_valid[flush_step_way];
    flush_step_dirty      = flush_step_valid
                         && (flush_step_meta ? flush_row_meta_dirty[flush_step_way[1:0]]
                                             : flush_row_data_dirty[flush_step_way]);
    flush_step_invalidate = flush_step_valid && (flush_step_meta ? flush_invalidate_meta : 1'b1);

    flush_wants_tag   = (flush_state == FLUSH_WAY) && step_found && flush_step_dirty && !step_wb_done
                     && !flush_addr_ready;
    flush_wants_wb    = (flush_state == FLUSH_WAY) && step_found && flush_step_dirty && !step_wb_done
                     && flush_addr_ready;
    flush_wants_evict = (flush_state == FLUSH_WAY) && step_found && flush_step_invalidate
                     && (!flush_step_dirty || step_wb_done);
  end

  always_comb begin
    flush_step_done   = (flush_state == FLUSH_WAY) && step_found
                     && (flush_evict_granted
                         || (!flush_step_invalidate && (!flush_step_dirty || step_wb_done))
                         || (!flush_step_valid));
  end

  // the step way's line address, taken at its tag read
  assign row_pick_meta = decide_meta;
  assign row_pick_way  = decide_victim_way;

  logic [27:0] flush_step_page;

  always_ff @(posedge clk) begin
    if (tag_done_flush) begin
      flush_step_page <= flush_step_meta ? row_meta_tag[flush_step_way[1:0]][27:0]
                                         : row_data_tag[flush_step_way];
    end
  end

  assign flush_step_addr = {flush_step_page + (flush_step_meta ? cfg_shadow_base[39:12] : 28'd0), flush_set};

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state      <= FLUSH_IDLE;
      flush_set        <= '0;
      flush_data_todo  <= '0;
      flush_meta_todo  <= '0;
      flush_addr_ready <= 1'b0;
      step_wb_done     <= 1'b0;
      flush_done       <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_request) begin
            flush_set   <= '0;
            flush_state <= FLUSH_SCAN;
          end
        end

        FLUSH_SCAN: begin
          flush_data_todo  <= scan_data_todo;
          flush_meta_todo  <= scan_meta_todo;
          flush_addr_ready <= 1'b0;
          step_wb_done     <= 1'b0;
          if ((scan_data_todo != '0) || (scan_meta_todo != '0)) begin
            flush_state <= FLUSH_WAY;
          end else if (flush_set == 6'(SETS - 1)) begin
            flush_state <= FLUSH_DRAIN;
          end else begin
            flush_set <= flush_set + 6'd1;
          end
        end

        FLUSH_TAG: begin
          if (tag_done_flush) begin
            flush_addr_ready <= 1'b1;
            flush_state      <= FLUSH_WAY;
          end
        end

        FLUSH_WAY: begin
          if (flush_wants_tag) begin
            flush_state <= FLUSH_TAG;
          end
          if (flush_wb_granted) begin
            step_wb_done <= 1'b1;
          end
          if (flush_step_done) begin
            step_wb_done     <= 1'b0;
            flush_addr_ready <= 1'b0;
            if (flush_step_meta) begin
              flush_meta_todo[flush_step_way[1:0]] <= 1'b0;
            end else begin
              flush_data_todo[flush_step_way] <= 1'b0;
            end
          end
          if (!step_found) begin
            if (flush_set == 6'(SETS - 1)) begin
              flush_state <= FLUSH_DRAIN;
            end else begin
              flush_set   <= flush_set + 6'd1;
              flush_state <= FLUSH_SCAN;
            end
          end
        end

        // every write-back credited
        FLUSH_DRAIN: begin
          if (wb_busy == '0) begin
            flush_done  <= 1'b1;
            flush_state <= FLUSH_DONE;
          end
        end

        default: begin
          if (!flush_request) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================
  logic victim_in_write_back;

  always_comb begin
    victim_in_write_back = 1'b0;
    for (int w = 0; w < WB_LINES; w++) begin
      if (wb_busy[w] && (wb_kind[w] == WB_VICTIM)) begin
        victim_in_write_back = 1'b1;
      end
    end
  end

  // A load that waits leaves its pipe at the edge that writes its slot, so
  // idle, being registered, also counts the waits offered in this cycle.
  // Otherwise the load would be seen neither as busy in the pipes nor here
  // in the cycle after it moves.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= (entry_busy == '0) && (slot_valid == '0) && (fill_count == 3'd0)
           && !victim_in_write_back && !stage_valid && (load_wait_valid == '0);
    end
  end

endmodule
