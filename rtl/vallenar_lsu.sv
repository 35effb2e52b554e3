// ============================================================================
// vallenar_lsu.sv  --  bounds-checking load/store unit, top level
// ============================================================================
module vallenar_lsu #(
  parameter int SQ_DEPTH    = 17,
  parameter int SCAN_CHAINS = 16
) (
  // Load pipe 0
  input  logic                   lp0_req_valid,
  input  logic [7:0]             lp0_req_id,
  input  logic [47:0]            lp0_req_va,
  input  logic [39:0]            lp0_req_pa,
  input  logic [1:0]             lp0_req_size,
  input  logic                   lp0_req_signed,
  output logic                   lp0_req_ready,
  output logic                   lp0_resp_valid,
  output logic [7:0]             lp0_resp_id,
  output logic [63:0]            lp0_resp_data,
  output logic [2:0]             lp0_resp_fault,

  // Load pipe 1
  input  logic                   lp1_req_valid,
  input  logic [7:0]             lp1_req_id,
  input  logic [47:0]            lp1_req_va,
  input  logic [39:0]            lp1_req_pa,
  input  logic [1:0]             lp1_req_size,
  input  logic                   lp1_req_signed,
  output logic                   lp1_req_ready,
  output logic                   lp1_resp_valid,
  output logic [7:0]             lp1_resp_id,
  output logic [63:0]            lp1_resp_data,
  output logic [2:0]             lp1_resp_fault,

  // Store pipe
  input  logic                   sp_req_valid,
  input  logic [1:0]             sp_req_op,
  input  logic [7:0]             sp_req_id,
  input  logic [47:0]            sp_req_va,
  input  logic [39:0]            sp_req_pa,
  input  logic [1:0]             sp_req_size,
  input  logic [63:0]            sp_req_data,
  output logic                   sp_req_ready,

  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // L2 request
  output logic                   l2_req_valid,
  output logic [2:0]             l2_req_id,
  output logic [39:6]            l2_req_addr,
  input  logic                   l2_req_ready,

  // Back-invalidate
  input  logic                   l2_binv_valid,
  input  logic [39:6]            l2_binv_addr,
  output logic                   l2_binv_ready,

  // Fill, credited
  input  logic                   l2_fill_valid,
  input  logic [2:0]             l2_fill_id,
  input  logic                   l2_fill_beat,
  input  logic                   l2_fill_error,
  input  logic [255:0]           l2_fill_data,
  output logic                   l2_fill_credit,

  // Write-back, credited
  output logic                   l2_wb_valid,
  output logic [1:0]             l2_wb_kind,
  output logic [39:6]            l2_wb_addr,
  output logic                   l2_wb_beat,
  output logic [255:0]           l2_wb_data,
  input  logic                   l2_wb_credit,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [11:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic [11:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,

  // Ring clock and reset
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import lsu_pkg::*;

  localparam int MARK_BITS  = $clog2(SQ_DEPTH) + 1;
  localparam int COUNT_BITS = $clog2(SQ_DEPTH + 1);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic reset;
  logic clk_ring_reset;
  logic ring_core_reset;
  logic ring_reset;

  lsu_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .core_reset (reset),
    .ring_reset (clk_ring_reset),
    .any_reset  ()
  );

  lsu_reset_sync u_reset_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .core_reset (ring_core_reset),
    .ring_reset (ring_reset),
    .any_reset  ()
  );

  // ==========================================================================
  // Register ring and configuration crossing
  // ==========================================================================
  logic                       cfg_ready;
  logic                       cfg_check_enable;
  logic [39:12]               cfg_shadow_base;
  logic [15:0]                cfg_asid;
  logic                       cfg_change_request;
  logic                       cfg_change_invalidate_meta;
  logic                       cfg_change_invalidate_data;
  logic                       cfg_change_apply;
  logic [4:0][COUNT_BITS-1:0] fault_count_inc;

  logic                       staged_check_enable;
  logic [39:12]               staged_shadow_base;
  logic [15:0]                staged_asid;
  logic                       commit_request;
  logic                       ring_flush_request;
  logic                       ring_flush_data;
  logic [4:0]                 fault_clear;
  logic                       active_check_enable;
  logic [39:12]               active_shadow_base;
  logic [15:0]                active_asid;
  logic                       configured;
  logic                       commit_busy;
  logic                       flush_busy;
  logic [4:0][31:0]           fault_count;

  lsu_ring_node u_ring (
    .ring_clk            (ring_clk),
    .reset               (ring_reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .staged_check_enable (staged_check_enable),
    .staged_shadow_base  (staged_shadow_base),
    .staged_asid         (staged_asid),
    .commit_request      (commit_request),
    .flush_request       (ring_flush_request),
    .flush_data          (ring_flush_data),
    .fault_clear         (fault_clear),
    .active_check_enable (active_check_enable),
    .active_shadow_base  (active_shadow_base),
    .active_asid         (active_asid),
    .configured          (configured),
    .commit_busy         (commit_busy),
    .flush_busy          (flush_busy),
    .fault_count         (fault_count)
  );

  lsu_config_sync #(
    .INCREMENT_BITS (COUNT_BITS)
  ) u_cfg (
    .clk                        (clk),
    .clk_core_reset             (reset),
    .clk_ring_reset             (clk_ring_reset),
    .cfg_ready                  (cfg_ready),
    .cfg_check_enable           (cfg_check_enable),
    .cfg_shadow_base            (cfg_shadow_base),
    .cfg_asid                   (cfg_asid),
    .cfg_change_request         (cfg_change_request),
    .cfg_change_invalidate_meta (cfg_change_invalidate_meta),
    .cfg_change_invalidate_data (cfg_change_invalidate_data),
    .cfg_change_apply           (cfg_change_apply),
    .fault_count_inc            (fault_count_inc),
    .ring_clk                   (ring_clk),
    .ring_clk_core_reset        (ring_core_reset),
    .ring_clk_ring_reset        (ring_reset),
    .staged_check_enable        (staged_check_enable),
    .staged_shadow_base         (staged_shadow_base),
    .staged_asid                (staged_asid),
    .commit_request             (commit_request),
    .flush_request              (ring_flush_request),
    .flush_data                 (ring_flush_data),
    .fault_clear                (fault_clear),
    .active_check_enable        (active_check_enable),
    .active_shadow_base         (active_shadow_base),
    .active_asid                (active_asid),
    .configured                 (configured),
    .commit_busy                (commit_busy),
    .flush_busy                 (flush_busy),
    .fault_count                (fault_count)
  );

  // ==========================================================================
  // Nets between the units
  // ==========================================================================

  // Line events from the miss buffers
  logic [SETS-1:0][DATA_WAYS-1:0] data_valid;
  logic [SETS-1:0][META_WAYS-1:0] meta_valid;
  logic                           evict_valid;
  logic                           evict_meta;
  logic [5:0]                     evict_set;
  logic [2:0]                     evict_way;
  logic                           fill_done_valid;
  logic                           fill_done_meta;
  logic [33:0]                    fill_done_line;
  logic [2:0]                     fill_done_way;
  logic                           fill_done_error;

  // Acceptance and quiesce
  logic                           load_accept_enable;
  logic                           store_accept_enable;
  logic                           tag_hold;
  logic                           flush_request;
  logic                           flush_invalidate_meta;
  logic                           flush_data;
  logic                           flush_done;
  logic                           binv_enable;
  logic                           mb_idle;
  logic [4:0]                     slot_free;
  logic [1:0][5:0]                load_first_pass;
  logic [1:0][4:0]                front_first_pass;
  logic [2:0]                     front_busy;
  logic [2:0]                     check_busy;

  // Store queue
  logic [MARK_BITS-1:0]           sq_tail;
  logic                           sq_alloc_ready;
  logic                           sq_empty;
  logic [1:0][63:0]               load_forward_data;
  logic [1:0][7:0]                load_forward_mask;
  logic [1:0]                     load_forward_meta_valid;
  logic [1:0][7:0]                load_forward_meta;
  logic [1:0]                     load_forward_wait;
  logic                           store_forward_meta_valid;
  logic [7:0]                     store_forward_meta;
  logic                           store_forward_wait;
  logic                           sq_replay_valid;
  logic [MARK_BITS-1:0]           sq_replay_entry;
  logic                           sq_replay_shadow;
  logic [43:0]                    sq_replay_va;
  logic [39:0]                    sq_replay_pa;
  logic [1:0]                     sq_replay_size;
  logic                           sq_replay_accept;
  logic                           drain_valid;
  logic                           drain_meta;
  logic [2:0]                     drain_bank;
  logic [5:0]                     drain_row;
  logic [2:0]                     drain_way;
  logic [36:0]                    drain_word;
  logic [63:0]                    drain_data;
  logic [7:0]                     drain_mask;
  logic                           drain_grant;
  logic                           sq_miss_valid;
  logic                           sq_miss_meta;
  logic [33:0]                    sq_miss_line;
  logic [39:6]                    sq_miss_sa_line;
  logic                           sq_miss_head;
  logic                           sq_miss_accept;
  logic [COUNT_BITS-1:0]          sq_fault_bus;

  // Waiting slots
  logic [1:0]                     replay_valid;
  logic [1:0][SLOT_BITS-1:0]      replay_slot;
  logic [1:0][7:0]                replay_id;
  logic [1:0][43:0]               replay_va;
  logic [1:0][39:0]               replay_pa;
  logic [1:0][1:0]                replay_size;
  logic [1:0]                     replay_signed;
  logic [1:0][MARK_BITS-1:0]      replay_mark;
  logic [1:0]                     replay_data_valid;
  logic [1:0][63:0]               replay_data;
  logic [1:0]                     replay_meta_valid;
  logic [1:0][7:0]                replay_meta;
  logic [1:0]                     replay_error;
  logic [1:0]                     replay_accept;
  logic [WAIT_SLOTS-1:0]          slot_valid;
  logic [WAIT_SLOTS-1:0][MARK_BITS-1:0] slot_mark;
  logic [WAIT_SLOTS-1:0][39:3]    slot_word;
  logic [WAIT_SLOTS-1:0][7:0]     slot_mask;
  logic [WAIT_SLOTS-1:0][43:4]    slot_granule;

  // Miss buffer bank and tag ports
  logic                           mb_bank_valid;
  logic                           mb_bank_meta;
  logic                           mb_bank_write;
  logic [BANKS-1:0]               mb_bank_mask;
  logic [5:0]                     mb_bank_row;
  logic [2:0]                     mb_bank_way;
  logic [BANKS-1:0][63:0]         mb_bank_data;
  logic                           mb_bank_grant;
  logic                           mb_read_valid;
  logic [BANKS-1:0][63:0]         mb_read_data;
  logic                           mb_tag_valid;
  logic                           mb_tag_data;
  logic                           mb_tag_meta;
  logic                           mb_tag_write;
  logic [5:0]                     mb_tag_set;
  logic [2:0]                     mb_tag_data_way;
  logic [1:0]                     mb_tag_meta_way;
  logic [DATA_TAG_BITS-1:0]       mb_tag_data_tag;
  logic [META_TAG_BITS-1:0]       mb_tag_meta_tag;
  logic                           mb_tag_done;
  logic [255:0]                   mb_tag_data_row;
  logic [255:0]                   mb_tag_meta_row;
  logic                           tag_read;
  logic                           tag_write;

  // Per-pipe stage signals (0 lp0, 1 lp1, 2 sp)
  logic [2:0]                     c1_data_request;
  logic [2:0][2:0]                c1_data_bank;
  logic [2:0][5:0]                c1_data_row;
  logic [2:0]                     c1_meta_request;
  logic [2:0][2:0]                c1_meta_bank;
  logic [2:0][5:0]                c1_meta_row;
  logic [2:0]                     c1_granted;
  logic [2:0]                     c1_data_lookup;
  logic [2:0][DATA_TAG_BITS-1:0]  c1_data_tag;
  logic [2:0]                     c1_meta_lookup;
  logic [2:0][META_TAG_BITS-1:0]  c1_meta_tag;
  logic [2:0]                     c1_query_valid;
  logic [1:0]                     c1_replay;
  logic [1:0][SLOT_BITS-1:0]      c1_slot;
  logic [2:0]                     c1_alloc_valid;
  logic [2:0]                     c1_shadow;
  logic [2:0][MARK_BITS-1:0]      c1_mark;
  logic [2:0][43:0]               c1_va;
  logic [2:0][39:0]               c1_pa;
  logic [2:0][39:6]               c1_sa_line;
  logic [2:0][1:0]                c1_size;
  logic [2:0][63:0]               c1_data;
  logic [2:0]                     c3_data_hit;
  logic [2:0][2:0]                c3_data_way;
  logic [1:0][DATA_WAYS-1:0]      c3_data_select;
  logic [2:0]                     c3_meta_hit;
  logic [2:0][1:0]                c3_meta_way;
  logic [2:0][META_WAYS-1:0]      c3_meta_select;
  logic [2:0][2:0]                c3_meta_byte;
  logic [2:0]                     c4_active;
  logic [2:0][2:0]                c4_data_bank;
  logic [2:0][2:0]                c4_meta_bank;
  logic [1:0]                     c4_replay_data_valid;
  logic [1:0][63:0]               c4_replay_data;
  logic [1:0]                     c4_replay_meta_valid;
  logic [1:0][7:0]                c4_replay_meta;
  logic [2:0]                     c5_valid;
  logic [2:0]                     c5_replay;
  logic [1:0][SLOT_BITS-1:0]      c5_slot;
  logic [MARK_BITS-1:0]           c5_entry;
  logic [2:0][7:0]                c5_id;
  logic [2:0][43:0]               c5_va;
  logic [2:0][39:0]               c5_pa;
  logic [2:0][39:6]               c5_sa_line;
  logic [2:0][1:0]                c5_size;
  logic [2:0]                     c5_signed;
  logic [2:0]                     c5_shadow;
  logic [2:0]                     c5_illegal;
  logic [2:0][MARK_BITS-1:0]      c5_mark;
  logic [2:0]                     c5_need_data;
  logic [2:0]                     c5_need_meta;
  logic [2:0]                     c5_misaligned;
  logic [2:0][4:0]                c5_span_end;
  logic [2:0][7:0]                c5_lanes;
  logic [2:0][7:0]                c5_shift;
  logic [2:0][7:0]                c5_sign_select;
  logic [2:0]                     c5_granted;
  logic [2:0]                     c5_data_hit;
  logic [2:0][2:0]                c5_data_way;
  logic [2:0]                     c5_meta_hit;
  logic [2:0][1:0]                c5_meta_way;
  logic [2:0]                     c5_replay_data_valid;
  logic [2:0]                     c5_replay_meta_valid;
  logic [2:0]                     c5_replay_error;
  logic [1:0][63:0]               c5_stored_data;
  logic [2:0][7:0]                c5_stored_meta;

  // Load outcomes
  logic [1:0]                     load_done_valid;
  logic [1:0]                     load_wait_valid;
  logic [1:0]                     load_replay;
  logic [1:0][SLOT_BITS-1:0]      load_slot;
  logic [1:0]                     load_data_miss;
  logic [1:0]                     load_meta_miss;
  logic [1:0][7:0]                load_id;
  logic [1:0][43:0]               load_va;
  logic [1:0][39:0]               load_pa;
  logic [1:0][39:6]               load_sa_line;
  logic [1:0][1:0]                load_size;
  logic [1:0]                     load_signed;
  logic [1:0][MARK_BITS-1:0]      load_mark;
  logic [1:0]                     load_data_valid;
  logic [1:0][63:0]               load_data;
  logic [1:0]                     load_meta_valid;
  logic [1:0][7:0]                load_meta;
  logic [1:0]                     load_result_first_pass;

  // Store check outcome
  logic                           check_valid;
  logic [MARK_BITS-1:0]           check_entry;
  logic                           check_pass;
  logic                           check_drop;
  logic                           check_meta_missing;
  logic                           check_data_hit;
  logic [2:0]                     check_data_way;
  logic                           check_meta_hit;
  logic [1:0]                     check_meta_way;
  logic [4:0]                     sp_fault_count;

  // Bank arbitration and crossbars
  logic [DATA_MACROS-1:0]         arb_data_enable;
  logic [DATA_MACROS-1:0]         arb_data_write;
  logic [DATA_MACROS-1:0]         arb_data_from_mb;
  logic [DATA_MACROS-1:0][5:0]    arb_data_row;
  logic [BANKS-1:0]               arb_meta_enable;
  logic [BANKS-1:0]               arb_meta_write;
  logic [BANKS-1:0]               arb_meta_from_mb;
  logic [BANKS-1:0][5:0]          arb_meta_row;
  logic [BANKS-1:0]               arb_data_read_lp0;
  logic [BANKS-1:0]               arb_data_read_lp1;
  logic [BANKS-1:0]               arb_data_read_mb;
  logic [BANKS-1:0]               arb_meta_read_lp0;
  logic [BANKS-1:0]               arb_meta_read_lp1;
  logic [BANKS-1:0]               arb_meta_read_sp;
  logic [BANKS-1:0]               arb_meta_read_mb;

  logic [DATA_MACROS-1:0]         bank_data_enable;
  logic [DATA_MACROS-1:0]         bank_data_write;
  logic [DATA_MACROS-1:0][5:0]    bank_data_row;
  logic [DATA_MACROS-1:0][1:0]    bank_data_slot;
  logic [DATA_MACROS-1:0][63:0]   bank_data_word;
  logic [DATA_MACROS-1:0][7:0]    bank_data_mask;
  logic [BANKS-1:0]               bank_data_read_lp0;
  logic [BANKS-1:0]               bank_data_read_lp1;
  logic [BANKS-1:0]               bank_data_read_mb;
  logic [BANKS-1:0]               bank_meta_enable;
  logic [BANKS-1:0]               bank_meta_write;
  logic [BANKS-1:0][5:0]          bank_meta_row;
  logic [BANKS-1:0][1:0]          bank_meta_slot;
  logic [BANKS-1:0][63:0]         bank_meta_word;
  logic [BANKS-1:0][7:0]          bank_meta_mask;
  logic [BANKS-1:0]               bank_meta_read_lp0;
  logic [BANKS-1:0]               bank_meta_read_lp1;
  logic [BANKS-1:0]               bank_meta_read_sp;
  logic [BANKS-1:0]               bank_meta_read_mb;
  logic [2:0]                     bank_mb_way;
  logic                           mb_read_issued;
  logic                           mb_read_meta;

  logic [BANKS-1:0][63:0]         data_lp0_word;
  logic [BANKS-1:0][63:0]         data_lp1_word;
  logic [BANKS-1:0][63:0]         data_mb_word;
  logic [BANKS-1:0][7:0]          meta_lp0_byte;
  logic [BANKS-1:0][7:0]          meta_lp1_byte;
  logic [BANKS-1:0][7:0]          meta_sp_byte;
  logic [BANKS-1:0][63:0]         meta_mb_word;

  // ==========================================================================
  // Pipe front ends
  // ==========================================================================
  lsu_pipe_front #(
    .IS_STORE   (1'b0),
    .INDEX_BITS (SLOT_BITS),
    .MARK_BITS  (MARK_BITS)
  ) u_front_lp0 (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pin_valid            (lp0_req_valid),
    .pin_id               (lp0_req_id),
    .pin_va               (lp0_req_va[43:0]),
    .pin_pa               (lp0_req_pa),
    .pin_size             (lp0_req_size),
    .pin_signed           (lp0_req_signed),
    .pin_op               (OP_STORE),
    .pin_data             (64'd0),
    .pin_ready            (lp0_req_ready),
    .accept_enable        (load_accept_enable),
    .tag_hold             (tag_hold),
    .replay_valid         (replay_valid[0]),
    .replay_index         (replay_slot[0]),
    .replay_id            (replay_id[0]),
    .replay_va            (replay_va[0]),
    .replay_pa            (replay_pa[0]),
    .replay_size          (replay_size[0]),
    .replay_signed        (replay_signed[0]),
    .replay_shadow        (1'b0),
    .replay_mark          (replay_mark[0]),
    .replay_data_valid    (replay_data_valid[0]),
    .replay_data          (replay_data[0]),
    .replay_meta_valid    (replay_meta_valid[0]),
    .replay_meta          (replay_meta[0]),
    .replay_error         (replay_error[0]),
    .replay_accept        (replay_accept[0]),
    .cfg_check_enable     (cfg_check_enable),
    .cfg_shadow_base      (cfg_shadow_base),
    .cfg_asid             (cfg_asid),
    .sq_tail              (sq_tail),
    .c1_data_request      (c1_data_request[0]),
    .c1_data_bank         (c1_data_bank[0]),
    .c1_data_row          (c1_data_row[0]),
    .c1_meta_request      (c1_meta_request[0]),
    .c1_meta_bank         (c1_meta_bank[0]),
    .c1_meta_row          (c1_meta_row[0]),
    .c1_granted           (c1_granted[0]),
    .c1_data_lookup       (c1_data_lookup[0]),
    .c1_data_tag          (c1_data_tag[0]),
    .c1_meta_lookup       (c1_meta_lookup[0]),
    .c1_meta_tag          (c1_meta_tag[0]),
    .c1_query_valid       (c1_query_valid[0]),
    .c1_replay            (c1_replay[0]),
    .c1_index             (c1_slot[0]),
    .c1_alloc_valid       (c1_alloc_valid[0]),
    .c1_shadow            (c1_shadow[0]),
    .c1_mark              (c1_mark[0]),
    .c1_va                (c1_va[0]),
    .c1_pa                (c1_pa[0]),
    .c1_sa_line           (c1_sa_line[0]),
    .c1_size              (c1_size[0]),
    .c1_data              (c1_data[0]),
    .c3_data_hit          (c3_data_hit[0]),
    .c3_data_way          (c3_data_way[0]),
    .c3_meta_hit          (c3_meta_hit[0]),
    .c3_meta_way          (c3_meta_way[0]),
    .c3_meta_byte         (c3_meta_byte[0]),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .c4_active            (c4_active[0]),
    .c4_data_bank         (c4_data_bank[0]),
    .c4_meta_bank         (c4_meta_bank[0]),
    .c4_replay_data_valid (c4_replay_data_valid[0]),
    .c4_replay_data       (c4_replay_data[0]),
    .c4_replay_meta_valid (c4_replay_meta_valid[0]),
    .c4_replay_meta       (c4_replay_meta[0]),
    .c5_valid             (c5_valid[0]),
    .c5_replay            (c5_replay[0]),
    .c5_index             (c5_slot[0]),
    .c5_id                (c5_id[0]),
    .c5_va                (c5_va[0]),
    .c5_pa                (c5_pa[0]),
    .c5_sa_line           (c5_sa_line[0]),
    .c5_size              (c5_size[0]),
    .c5_signed            (c5_signed[0]),
    .c5_shadow            (c5_shadow[0]),
    .c5_illegal           (c5_illegal[0]),
    .c5_mark              (c5_mark[0]),
    .c5_need_data         (c5_need_data[0]),
    .c5_need_meta         (c5_need_meta[0]),
    .c5_misaligned        (c5_misaligned[0]),
    .c5_span_end          (c5_span_end[0]),
    .c5_lanes             (c5_lanes[0]),
    .c5_shift             (c5_shift[0]),
    .c5_sign_select       (c5_sign_select[0]),
    .c5_granted           (c5_granted[0]),
    .c5_data_hit          (c5_data_hit[0]),
    .c5_data_way          (c5_data_way[0]),
    .c5_meta_hit          (c5_meta_hit[0]),
    .c5_meta_way          (c5_meta_way[0]),
    .c5_replay_data_valid (c5_replay_data_valid[0]),
    .c5_replay_meta_valid (c5_replay_meta_valid[0]),
    .c5_replay_error      (c5_replay_error[0]),
    .first_pass           (front_first_pass[0]),
    .busy                 (front_busy[0])
  );

  lsu_pipe_front #(
    .IS_STORE   (1'b0),
    .INDEX_BITS (SLOT_BITS),
    .MARK_BITS  (MARK_BITS)
  ) u_front_lp1 (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pin_valid            (lp1_req_valid),
    .pin_id               (lp1_req_id),
    .pin_va               (lp1_req_va[43:0]),
    .pin_pa               (lp1_req_pa),
    .pin_size             (lp1_req_size),
    .pin_signed           (lp1_req_signed),
    .pin_op               (OP_STORE),
    .pin_data             (64'd0),
    .pin_ready            (lp1_req_ready),
    .accept_enable        (load_accept_enable),
    .tag_hold             (tag_hold),
    .replay_valid         (replay_valid[1]),
    .replay_index         (replay_slot[1]),
    .replay_id            (replay_id[1]),
    .replay_va            (replay_va[1]),
    .replay_pa            (replay_pa[1]),
    .replay_size          (replay_size[1]),
    .replay_signed        (replay_signed[1]),
    .replay_shadow        (1'b0),
    .replay_mark          (replay_mark[1]),
    .replay_data_valid    (replay_data_valid[1]),
    .replay_data          (replay_data[1]),
    .replay_meta_valid    (replay_meta_valid[1]),
    .replay_meta          (replay_meta[1]),
    .replay_error         (replay_error[1]),
    .replay_accept        (replay_accept[1]),
    .cfg_check_enable     (cfg_check_enable),
    .cfg_shadow_base      (cfg_shadow_base),
    .cfg_asid             (cfg_asid),
    .sq_tail              (sq_tail),
    .c1_data_request      (c1_data_request[1]),
    .c1_data_bank         (c1_data_bank[1]),
    .c1_data_row          (c1_data_row[1]),
    .c1_meta_request      (c1_meta_request[1]),
    .c1_meta_bank         (c1_meta_bank[1]),
    .c1_meta_row          (c1_meta_row[1]),
    .c1_granted           (c1_granted[1]),
    .c1_data_lookup       (c1_data_lookup[1]),
    .c1_data_tag          (c1_data_tag[1]),
    .c1_meta_lookup       (c1_meta_lookup[1]),
    .c1_meta_tag          (c1_meta_tag[1]),
    .c1_query_valid       (c1_query_valid[1]),
    .c1_replay            (c1_replay[1]),
    .c1_index             (c1_slot[1]),
    .c1_alloc_valid       (c1_alloc_valid[1]),
    .c1_shadow            (c1_shadow[1]),
    .c1_mark              (c1_mark[1]),
    .c1_va                (c1_va[1]),
    .c1_pa                (c1_pa[1]),
    .c1_sa_line           (c1_sa_line[1]),
    .c1_size              (c1_size[1]),
    .c1_data              (c1_data[1]),
    .c3_data_hit          (c3_data_hit[1]),
    .c3_data_way          (c3_data_way[1]),
    .c3_meta_hit          (c3_meta_hit[1]),
    .c3_meta_way          (c3_meta_way[1]),
    .c3_meta_byte         (c3_meta_byte[1]),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .c4_active            (c4_active[1]),
    .c4_data_bank         (c4_data_bank[1]),
    .c4_meta_bank         (c4_meta_bank[1]),
    .c4_replay_data_valid (c4_replay_data_valid[1]),
    .c4_replay_data       (c4_replay_data[1]),
    .c4_replay_meta_valid (c4_replay_meta_valid[1]),
    .c4_replay_meta       (c4_replay_meta[1]),
    .c5_valid             (c5_valid[1]),
    .c5_replay            (c5_replay[1]),
    .c5_index             (c5_slot[1]),
    .c5_id                (c5_id[1]),
    .c5_va                (c5_va[1]),
    .c5_pa                (c5_pa[1]),
    .c5_sa_line           (c5_sa_line[1]),
    .c5_size              (c5_size[1]),
    .c5_signed            (c5_signed[1]),
    .c5_shadow            (c5_shadow[1]),
    .c5_illegal           (c5_illegal[1]),
    .c5_mark              (c5_mark[1]),
    .c5_need_data         (c5_need_data[1]),
    .c5_need_meta         (c5_need_meta[1]),
    .c5_misaligned        (c5_misaligned[1]),
    .c5_span_end          (c5_span_end[1]),
    .c5_lanes             (c5_lanes[1]),
    .c5_shift             (c5_shift[1]),
    .c5_sign_select       (c5_sign_select[1]),
    .c5_granted           (c5_granted[1]),
    .c5_data_hit          (c5_data_hit[1]),
    .c5_data_way          (c5_data_way[1]),
    .c5_meta_hit          (c5_meta_hit[1]),
    .c5_meta_way          (c5_meta_way[1]),
    .c5_replay_data_valid (c5_replay_data_valid[1]),
    .c5_replay_meta_valid (c5_replay_meta_valid[1]),
    .c5_replay_error      (c5_replay_error[1]),
    .first_pass           (front_first_pass[1]),
    .busy                 (front_busy[1])
  );

  lsu_pipe_front #(
    .IS_STORE   (1'b1),
    .INDEX_BITS (MARK_BITS),
    .MARK_BITS  (MARK_BITS)
  ) u_front_sp (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .pin_valid            (sp_req_valid),
    .pin_id               (sp_req_id),
    .pin_va               (sp_req_va[43:0]),
    .pin_pa               (sp_req_pa),
    .pin_size             (sp_req_size),
    .pin_signed           (1'b0),
    .pin_op               (sp_req_op),
    .pin_data             (sp_req_data),
    .pin_ready            (sp_req_ready),
    .accept_enable        (store_accept_enable),
    .tag_hold             (tag_hold),
    .replay_valid         (sq_replay_valid),
    .replay_index         (sq_replay_entry),
    .replay_id            (8'd0),
    .replay_va            (sq_replay_va),
    .replay_pa            (sq_replay_pa),
    .replay_size          (sq_replay_size),
    .replay_signed        (1'b0),
    .replay_shadow        (sq_replay_shadow),
    .replay_mark          (sq_replay_entry),
    .replay_data_valid    (1'b0),
    .replay_data          (64'd0),
    .replay_meta_valid    (1'b0),
    .replay_meta          (8'd0),
    .replay_error         (1'b0),
    .replay_accept        (sq_replay_accept),
    .cfg_check_enable     (cfg_check_enable),
    .cfg_shadow_base      (cfg_shadow_base),
    .cfg_asid             (cfg_asid),
    .sq_tail              (sq_tail),
    .c1_data_request      (c1_data_request[2]),
    .c1_data_bank         (c1_data_bank[2]),
    .c1_data_row          (c1_data_row[2]),
    .c1_meta_request      (c1_meta_request[2]),
    .c1_meta_bank         (c1_meta_bank[2]),
    .c1_meta_row          (c1_meta_row[2]),
    .c1_granted           (c1_granted[2]),
    .c1_data_lookup       (c1_data_lookup[2]),
    .c1_data_tag          (c1_data_tag[2]),
    .c1_meta_lookup       (c1_meta_lookup[2]),
    .c1_meta_tag          (c1_meta_tag[2]),
    .c1_query_valid       (c1_query_valid[2]),
    .c1_replay            (),
    .c1_index             (),
    .c1_alloc_valid       (c1_alloc_valid[2]),
    .c1_shadow            (c1_shadow[2]),
    .c1_mark              (c1_mark[2]),
    .c1_va                (c1_va[2]),
    .c1_pa                (c1_pa[2]),
    .c1_sa_line           (c1_sa_line[2]),
    .c1_size              (c1_size[2]),
    .c1_data              (c1_data[2]),
    .c3_data_hit          (c3_data_hit[2]),
    .c3_data_way          (c3_data_way[2]),
    .c3_meta_hit          (c3_meta_hit[2]),
    .c3_meta_way          (c3_meta_way[2]),
    .c3_meta_byte         (c3_meta_byte[2]),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .c4_active            (c4_active[2]),
    .c4_data_bank         (c4_data_bank[2]),
    .c4_meta_bank         (c4_meta_bank[2]),
    .c4_replay_data_valid (),
    .c4_replay_data       (),
    .c4_replay_meta_valid (),
    .c4_replay_meta       (),
    .c5_valid             (c5_valid[2]),
    .c5_replay            (c5_replay[2]),
    .c5_index             (c5_entry),
    .c5_id                (c5_id[2]),
    .c5_va                (c5_va[2]),
    .c5_pa                (c5_pa[2]),
    .c5_sa_line           (c5_sa_line[2]),
    .c5_size              (c5_size[2]),
    .c5_signed            (c5_signed[2]),
    .c5_shadow            (c5_shadow[2]),
    .c5_illegal           (c5_illegal[2]),
    .c5_mark              (c5_mark[2]),
    .c5_need_data         (c5_need_data[2]),
    .c5_need_meta         (c5_need_meta[2]),
    .c5_misaligned        (c5_misaligned[2]),
    .c5_span_end          (c5_span_end[2]),
    .c5_lanes             (c5_lanes[2]),
    .c5_shift             (c5_shift[2]),
    .c5_sign_select       (c5_sign_select[2]),
    .c5_granted           (c5_granted[2]),
    .c5_data_hit          (c5_data_hit[2]),
    .c5_data_way          (c5_data_way[2]),
    .c5_meta_hit          (c5_meta_hit[2]),
    .c5_meta_way          (c5_meta_way[2]),
    .c5_replay_data_valid (c5_replay_data_valid[2]),
    .c5_replay_meta_valid (c5_replay_meta_valid[2]),
    .c5_replay_error      (c5_replay_error[2]),
    .first_pass           (),
    .busy                 (front_busy[2])
  );

  // ==========================================================================
  // Tag lookup
  // ==========================================================================
  lsu_tag_lookup #(
    .STORE_PIPE (1'b0)
  ) u_tag_lp0 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lookup_data    (c1_data_lookup[0]),
    .data_set       (c1_data_row[0]),
    .data_tag       (c1_data_tag[0]),
    .lookup_meta    (c1_meta_lookup[0]),
    .meta_set       (c1_meta_row[0]),
    .meta_tag       (c1_meta_tag[0]),
    .data_valid     (data_valid),
    .meta_valid     (meta_valid),
    .evict_valid    (evict_valid),
    .evict_meta     (evict_meta),
    .evict_set      (evict_set),
    .evict_way      (evict_way),
    .maint_read     (tag_read),
    .maint_write    (tag_write),
    .maint_data     (mb_tag_data),
    .maint_meta     (mb_tag_meta),
    .maint_set      (mb_tag_set),
    .maint_data_way (mb_tag_data_way),
    .maint_meta_way (mb_tag_meta_way),
    .maint_data_tag (mb_tag_data_tag),
    .maint_meta_tag (mb_tag_meta_tag),
    .maint_data_row (),
    .maint_meta_row (),
    .c3_data_hit    (c3_data_hit[0]),
    .c3_data_way    (c3_data_way[0]),
    .c3_data_select (c3_data_select[0]),
    .c3_meta_hit    (c3_meta_hit[0]),
    .c3_meta_way    (c3_meta_way[0]),
    .c3_meta_select (c3_meta_select[0])
  );

  lsu_tag_lookup #(
    .STORE_PIPE (1'b0)
  ) u_tag_lp1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lookup_data    (c1_data_lookup[1]),
    .data_set       (c1_data_row[1]),
    .data_tag       (c1_data_tag[1]),
    .lookup_meta    (c1_meta_lookup[1]),
    .meta_set       (c1_meta_row[1]),
    .meta_tag       (c1_meta_tag[1]),
    .data_valid     (data_valid),
    .meta_valid     (meta_valid),
    .evict_valid    (evict_valid),
    .evict_meta     (evict_meta),
    .evict_set      (evict_set),
    .evict_way      (evict_way),
    .maint_read     (tag_read),
    .maint_write    (tag_write),
    .maint_data     (mb_tag_data),
    .maint_meta     (mb_tag_meta),
    .maint_set      (mb_tag_set),
    .maint_data_way (mb_tag_data_way),
    .maint_meta_way (mb_tag_meta_way),
    .maint_data_tag (mb_tag_data_tag),
    .maint_meta_tag (mb_tag_meta_tag),
    .maint_data_row (),
    .maint_meta_row (),
    .c3_data_hit    (c3_data_hit[1]),
    .c3_data_way    (c3_data_way[1]),
    .c3_data_select (c3_data_select[1]),
    .c3_meta_hit    (c3_meta_hit[1]),
    .c3_meta_way    (c3_meta_way[1]),
    .c3_meta_select (c3_meta_select[1])
  );

  lsu_tag_lookup #(
    .STORE_PIPE (1'b1)
  ) u_tag_sp (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .lookup_data    (c1_data_lookup[2]),
    .data_set       (c1_data_row[2]),
    .data_tag       (c1_data_tag[2]),
    .lookup_meta    (c1_meta_lookup[2]),
    .meta_set       (c1_meta_row[2]),
    .meta_tag       (c1_meta_tag[2]),
    .data_valid     (data_valid),
    .meta_valid     (meta_valid),
    .evict_valid    (evict_valid),
    .evict_meta     (evict_meta),
    .evict_set      (evict_set),
    .evict_way      (evict_way),
    .maint_read     (tag_read),
    .maint_write    (tag_write),
    .maint_data     (mb_tag_data),
    .maint_meta     (mb_tag_meta),
    .maint_set      (mb_tag_set),
    .maint_data_way (mb_tag_data_way),
    .maint_meta_way (mb_tag_meta_way),
    .maint_data_tag (mb_tag_data_tag),
    .maint_meta_tag (mb_tag_meta_tag),
    .maint_data_row (mb_tag_data_row),
    .maint_meta_row (mb_tag_meta_row),
    .c3_data_hit    (c3_data_hit[2]),
    .c3_data_way    (c3_data_way[2]),
    .c3_data_select (),
    .c3_meta_hit    (c3_meta_hit[2]),
    .c3_meta_way    (c3_meta_way[2]),
    .c3_meta_select (c3_meta_select[2])
  );

  // ==========================================================================
  // Bank arbitration and request crossbar
  // ==========================================================================
  lsu_bank_arbiter u_arbiter (
    .clk                (clk),
    .reset              (reset),
    .pipe_data_request  (c1_data_request),
    .pipe_data_bank     (c1_data_bank),
    .pipe_data_row      (c1_data_row),
    .pipe_meta_request  (c1_meta_request),
    .pipe_meta_bank     (c1_meta_bank),
    .pipe_meta_row      (c1_meta_row),
    .pipe_granted       (c1_granted),
    .drain_valid        (drain_valid),
    .drain_meta         (drain_meta),
    .drain_bank         (drain_bank),
    .drain_row          (drain_row),
    .drain_high         (drain_way[2]),
    .drain_grant        (drain_grant),
    .mb_valid           (mb_bank_valid),
    .mb_meta            (mb_bank_meta),
    .mb_write           (mb_bank_write),
    .mb_mask            (mb_bank_mask),
    .mb_row             (mb_bank_row),
    .mb_high            (mb_bank_way[2]),
    .mb_grant           (mb_bank_grant),
    .issued_data_enable (bank_data_enable),
    .issued_data_write  (bank_data_write),
    .issued_data_row    (bank_data_row),
    .issued_meta_enable (bank_meta_enable),
    .issued_meta_write  (bank_meta_write),
    .issued_meta_row    (bank_meta_row),
    .data_enable        (arb_data_enable),
    .data_write         (arb_data_write),
    .data_from_mb       (arb_data_from_mb),
    .data_row           (arb_data_row),
    .meta_enable        (arb_meta_enable),
    .meta_write         (arb_meta_write),
    .meta_from_mb       (arb_meta_from_mb),
    .meta_row           (arb_meta_row),
    .data_read_lp0      (arb_data_read_lp0),
    .data_read_lp1      (arb_data_read_lp1),
    .data_read_mb       (arb_data_read_mb),
    .meta_read_lp0      (arb_meta_read_lp0),
    .meta_read_lp1      (arb_meta_read_lp1),
    .meta_read_sp       (arb_meta_read_sp),
    .meta_read_mb       (arb_meta_read_mb),
    .tag_request        (mb_tag_valid),
    .tag_request_write  (mb_tag_write),
    .tag_hold           (tag_hold),
    .tag_read           (tag_read),
    .tag_write          (tag_write),
    .tag_done           (mb_tag_done)
  );

  lsu_request_xbar u_request_xbar (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .data_enable        (arb_data_enable),
    .data_write         (arb_data_write),
    .data_from_mb       (arb_data_from_mb),
    .data_row           (arb_data_row),
    .meta_enable        (arb_meta_enable),
    .meta_write         (arb_meta_write),
    .meta_from_mb       (arb_meta_from_mb),
    .meta_row           (arb_meta_row),
    .data_read_lp0      (arb_data_read_lp0),
    .data_read_lp1      (arb_data_read_lp1),
    .data_read_mb       (arb_data_read_mb),
    .meta_read_lp0      (arb_meta_read_lp0),
    .meta_read_lp1      (arb_meta_read_lp1),
    .meta_read_sp       (arb_meta_read_sp),
    .meta_read_mb       (arb_meta_read_mb),
    .drain_slot         (drain_way[1:0]),
    .drain_data         (drain_data),
    .drain_mask         (drain_mask),
    .mb_way             (mb_bank_way),
    .mb_data            (mb_bank_data),
    .bank_data_enable   (bank_data_enable),
    .bank_data_write    (bank_data_write),
    .bank_data_row      (bank_data_row),
    .bank_data_slot     (bank_data_slot),
    .bank_data_word     (bank_data_word),
    .bank_data_mask     (bank_data_mask),
    .bank_data_read_lp0 (bank_data_read_lp0),
    .bank_data_read_lp1 (bank_data_read_lp1),
    .bank_data_read_mb  (bank_data_read_mb),
    .bank_meta_enable   (bank_meta_enable),
    .bank_meta_write    (bank_meta_write),
    .bank_meta_row      (bank_meta_row),
    .bank_meta_slot     (bank_meta_slot),
    .bank_meta_word     (bank_meta_word),
    .bank_meta_mask     (bank_meta_mask),
    .bank_meta_read_lp0 (bank_meta_read_lp0),
    .bank_meta_read_lp1 (bank_meta_read_lp1),
    .bank_meta_read_sp  (bank_meta_read_sp),
    .bank_meta_read_mb  (bank_meta_read_mb),
    .bank_mb_way        (bank_mb_way),
    .mb_read_issued     (mb_read_issued),
    .mb_read_meta       (mb_read_meta)
  );

  // ==========================================================================
  // Data banks
  // ==========================================================================
  lsu_data_bank u_dbank0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[0]),
    .lo_write   (bank_data_write[0]),
    .lo_row     (bank_data_row[0]),
    .lo_slot    (bank_data_slot[0]),
    .lo_word    (bank_data_word[0]),
    .lo_mask    (bank_data_mask[0]),
    .hi_enable  (bank_data_enable[1]),
    .hi_write   (bank_data_write[1]),
    .hi_row     (bank_data_row[1]),
    .hi_slot    (bank_data_slot[1]),
    .hi_word    (bank_data_word[1]),
    .hi_mask    (bank_data_mask[1]),
    .read_lp0   (bank_data_read_lp0[0]),
    .read_lp1   (bank_data_read_lp1[0]),
    .read_mb    (bank_data_read_mb[0]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[0]),
    .lp1_word   (data_lp1_word[0]),
    .mb_word    (data_mb_word[0])
  );

  lsu_data_bank u_dbank1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[2]),
    .lo_write   (bank_data_write[2]),
    .lo_row     (bank_data_row[2]),
    .lo_slot    (bank_data_slot[2]),
    .lo_word    (bank_data_word[2]),
    .lo_mask    (bank_data_mask[2]),
    .hi_enable  (bank_data_enable[3]),
    .hi_write   (bank_data_write[3]),
    .hi_row     (bank_data_row[3]),
    .hi_slot    (bank_data_slot[3]),
    .hi_word    (bank_data_word[3]),
    .hi_mask    (bank_data_mask[3]),
    .read_lp0   (bank_data_read_lp0[1]),
    .read_lp1   (bank_data_read_lp1[1]),
    .read_mb    (bank_data_read_mb[1]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[1]),
    .lp1_word   (data_lp1_word[1]),
    .mb_word    (data_mb_word[1])
  );

  lsu_data_bank u_dbank2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[4]),
    .lo_write   (bank_data_write[4]),
    .lo_row     (bank_data_row[4]),
    .lo_slot    (bank_data_slot[4]),
    .lo_word    (bank_data_word[4]),
    .lo_mask    (bank_data_mask[4]),
    .hi_enable  (bank_data_enable[5]),
    .hi_write   (bank_data_write[5]),
    .hi_row     (bank_data_row[5]),
    .hi_slot    (bank_data_slot[5]),
    .hi_word    (bank_data_word[5]),
    .hi_mask    (bank_data_mask[5]),
    .read_lp0   (bank_data_read_lp0[2]),
    .read_lp1   (bank_data_read_lp1[2]),
    .read_mb    (bank_data_read_mb[2]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[2]),
    .lp1_word   (data_lp1_word[2]),
    .mb_word    (data_mb_word[2])
  );

  lsu_data_bank u_dbank3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[6]),
    .lo_write   (bank_data_write[6]),
    .lo_row     (bank_data_row[6]),
    .lo_slot    (bank_data_slot[6]),
    .lo_word    (bank_data_word[6]),
    .lo_mask    (bank_data_mask[6]),
    .hi_enable  (bank_data_enable[7]),
    .hi_write   (bank_data_write[7]),
    .hi_row     (bank_data_row[7]),
    .hi_slot    (bank_data_slot[7]),
    .hi_word    (bank_data_word[7]),
    .hi_mask    (bank_data_mask[7]),
    .read_lp0   (bank_data_read_lp0[3]),
    .read_lp1   (bank_data_read_lp1[3]),
    .read_mb    (bank_data_read_mb[3]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[3]),
    .lp1_word   (data_lp1_word[3]),
    .mb_word    (data_mb_word[3])
  );

  lsu_data_bank u_dbank4 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[8]),
    .lo_write   (bank_data_write[8]),
    .lo_row     (bank_data_row[8]),
    .lo_slot    (bank_data_slot[8]),
    .lo_word    (bank_data_word[8]),
    .lo_mask    (bank_data_mask[8]),
    .hi_enable  (bank_data_enable[9]),
    .hi_write   (bank_data_write[9]),
    .hi_row     (bank_data_row[9]),
    .hi_slot    (bank_data_slot[9]),
    .hi_word    (bank_data_word[9]),
    .hi_mask    (bank_data_mask[9]),
    .read_lp0   (bank_data_read_lp0[4]),
    .read_lp1   (bank_data_read_lp1[4]),
    .read_mb    (bank_data_read_mb[4]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[4]),
    .lp1_word   (data_lp1_word[4]),
    .mb_word    (data_mb_word[4])
  );

  lsu_data_bank u_dbank5 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[10]),
    .lo_write   (bank_data_write[10]),
    .lo_row     (bank_data_row[10]),
    .lo_slot    (bank_data_slot[10]),
    .lo_word    (bank_data_word[10]),
    .lo_mask    (bank_data_mask[10]),
    .hi_enable  (bank_data_enable[11]),
    .hi_write   (bank_data_write[11]),
    .hi_row     (bank_data_row[11]),
    .hi_slot    (bank_data_slot[11]),
    .hi_word    (bank_data_word[11]),
    .hi_mask    (bank_data_mask[11]),
    .read_lp0   (bank_data_read_lp0[5]),
    .read_lp1   (bank_data_read_lp1[5]),
    .read_mb    (bank_data_read_mb[5]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[5]),
    .lp1_word   (data_lp1_word[5]),
    .mb_word    (data_mb_word[5])
  );

  lsu_data_bank u_dbank6 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[12]),
    .lo_write   (bank_data_write[12]),
    .lo_row     (bank_data_row[12]),
    .lo_slot    (bank_data_slot[12]),
    .lo_word    (bank_data_word[12]),
    .lo_mask    (bank_data_mask[12]),
    .hi_enable  (bank_data_enable[13]),
    .hi_write   (bank_data_write[13]),
    .hi_row     (bank_data_row[13]),
    .hi_slot    (bank_data_slot[13]),
    .hi_word    (bank_data_word[13]),
    .hi_mask    (bank_data_mask[13]),
    .read_lp0   (bank_data_read_lp0[6]),
    .read_lp1   (bank_data_read_lp1[6]),
    .read_mb    (bank_data_read_mb[6]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[6]),
    .lp1_word   (data_lp1_word[6]),
    .mb_word    (data_mb_word[6])
  );

  lsu_data_bank u_dbank7 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .lo_enable  (bank_data_enable[14]),
    .lo_write   (bank_data_write[14]),
    .lo_row     (bank_data_row[14]),
    .lo_slot    (bank_data_slot[14]),
    .lo_word    (bank_data_word[14]),
    .lo_mask    (bank_data_mask[14]),
    .hi_enable  (bank_data_enable[15]),
    .hi_write   (bank_data_write[15]),
    .hi_row     (bank_data_row[15]),
    .hi_slot    (bank_data_slot[15]),
    .hi_word    (bank_data_word[15]),
    .hi_mask    (bank_data_mask[15]),
    .read_lp0   (bank_data_read_lp0[7]),
    .read_lp1   (bank_data_read_lp1[7]),
    .read_mb    (bank_data_read_mb[7]),
    .mb_way     (bank_mb_way),
    .lp0_select (c3_data_select[0]),
    .lp1_select (c3_data_select[1]),
    .lp0_word   (data_lp0_word[7]),
    .lp1_word   (data_lp1_word[7]),
    .mb_word    (data_mb_word[7])
  );

  // ==========================================================================
  // Metadata banks
  // ==========================================================================
  lsu_meta_bank u_mbank0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[0]),
    .write      (bank_meta_write[0]),
    .row        (bank_meta_row[0]),
    .slot       (bank_meta_slot[0]),
    .word       (bank_meta_word[0]),
    .mask       (bank_meta_mask[0]),
    .read_lp0   (bank_meta_read_lp0[0]),
    .read_lp1   (bank_meta_read_lp1[0]),
    .read_sp    (bank_meta_read_sp[0]),
    .read_mb    (bank_meta_read_mb[0]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[0]),
    .lp1_meta   (meta_lp1_byte[0]),
    .sp_meta    (meta_sp_byte[0]),
    .mb_word    (meta_mb_word[0])
  );

  lsu_meta_bank u_mbank1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[1]),
    .write      (bank_meta_write[1]),
    .row        (bank_meta_row[1]),
    .slot       (bank_meta_slot[1]),
    .word       (bank_meta_word[1]),
    .mask       (bank_meta_mask[1]),
    .read_lp0   (bank_meta_read_lp0[1]),
    .read_lp1   (bank_meta_read_lp1[1]),
    .read_sp    (bank_meta_read_sp[1]),
    .read_mb    (bank_meta_read_mb[1]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[1]),
    .lp1_meta   (meta_lp1_byte[1]),
    .sp_meta    (meta_sp_byte[1]),
    .mb_word    (meta_mb_word[1])
  );

  lsu_meta_bank u_mbank2 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[2]),
    .write      (bank_meta_write[2]),
    .row        (bank_meta_row[2]),
    .slot       (bank_meta_slot[2]),
    .word       (bank_meta_word[2]),
    .mask       (bank_meta_mask[2]),
    .read_lp0   (bank_meta_read_lp0[2]),
    .read_lp1   (bank_meta_read_lp1[2]),
    .read_sp    (bank_meta_read_sp[2]),
    .read_mb    (bank_meta_read_mb[2]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[2]),
    .lp1_meta   (meta_lp1_byte[2]),
    .sp_meta    (meta_sp_byte[2]),
    .mb_word    (meta_mb_word[2])
  );

  lsu_meta_bank u_mbank3 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[3]),
    .write      (bank_meta_write[3]),
    .row        (bank_meta_row[3]),
    .slot       (bank_meta_slot[3]),
    .word       (bank_meta_word[3]),
    .mask       (bank_meta_mask[3]),
    .read_lp0   (bank_meta_read_lp0[3]),
    .read_lp1   (bank_meta_read_lp1[3]),
    .read_sp    (bank_meta_read_sp[3]),
    .read_mb    (bank_meta_read_mb[3]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[3]),
    .lp1_meta   (meta_lp1_byte[3]),
    .sp_meta    (meta_sp_byte[3]),
    .mb_word    (meta_mb_word[3])
  );

  lsu_meta_bank u_mbank4 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[4]),
    .write      (bank_meta_write[4]),
    .row        (bank_meta_row[4]),
    .slot       (bank_meta_slot[4]),
    .word       (bank_meta_word[4]),
    .mask       (bank_meta_mask[4]),
    .read_lp0   (bank_meta_read_lp0[4]),
    .read_lp1   (bank_meta_read_lp1[4]),
    .read_sp    (bank_meta_read_sp[4]),
    .read_mb    (bank_meta_read_mb[4]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[4]),
    .lp1_meta   (meta_lp1_byte[4]),
    .sp_meta    (meta_sp_byte[4]),
    .mb_word    (meta_mb_word[4])
  );

  lsu_meta_bank u_mbank5 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[5]),
    .write      (bank_meta_write[5]),
    .row        (bank_meta_row[5]),
    .slot       (bank_meta_slot[5]),
    .word       (bank_meta_word[5]),
    .mask       (bank_meta_mask[5]),
    .read_lp0   (bank_meta_read_lp0[5]),
    .read_lp1   (bank_meta_read_lp1[5]),
    .read_sp    (bank_meta_read_sp[5]),
    .read_mb    (bank_meta_read_mb[5]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[5]),
    .lp1_meta   (meta_lp1_byte[5]),
    .sp_meta    (meta_sp_byte[5]),
    .mb_word    (meta_mb_word[5])
  );

  lsu_meta_bank u_mbank6 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[6]),
    .write      (bank_meta_write[6]),
    .row        (bank_meta_row[6]),
    .slot       (bank_meta_slot[6]),
    .word       (bank_meta_word[6]),
    .mask       (bank_meta_mask[6]),
    .read_lp0   (bank_meta_read_lp0[6]),
    .read_lp1   (bank_meta_read_lp1[6]),
    .read_sp    (bank_meta_read_sp[6]),
    .read_mb    (bank_meta_read_mb[6]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[6]),
    .lp1_meta   (meta_lp1_byte[6]),
    .sp_meta    (meta_sp_byte[6]),
    .mb_word    (meta_mb_word[6])
  );

  lsu_meta_bank u_mbank7 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (bank_meta_enable[7]),
    .write      (bank_meta_write[7]),
    .row        (bank_meta_row[7]),
    .slot       (bank_meta_slot[7]),
    .word       (bank_meta_word[7]),
    .mask       (bank_meta_mask[7]),
    .read_lp0   (bank_meta_read_lp0[7]),
    .read_lp1   (bank_meta_read_lp1[7]),
    .read_sp    (bank_meta_read_sp[7]),
    .read_mb    (bank_meta_read_mb[7]),
    .mb_way     (bank_mb_way[1:0]),
    .lp0_select (c3_meta_select[0]),
    .lp0_byte   (c3_meta_byte[0]),
    .lp1_select (c3_meta_select[1]),
    .lp1_byte   (c3_meta_byte[1]),
    .sp_select  (c3_meta_select[2]),
    .sp_byte    (c3_meta_byte[2]),
    .lp0_meta   (meta_lp0_byte[7]),
    .lp1_meta   (meta_lp1_byte[7]),
    .sp_meta    (meta_sp_byte[7]),
    .mb_word    (meta_mb_word[7])
  );

  // ==========================================================================
  // Return crossbar
  // ==========================================================================
  lsu_return_xbar u_return_xbar (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .data_lp0_word     (data_lp0_word),
    .data_lp1_word     (data_lp1_word),
    .data_mb_word      (data_mb_word),
    .meta_lp0_byte     (meta_lp0_byte),
    .meta_lp1_byte     (meta_lp1_byte),
    .meta_sp_byte      (meta_sp_byte),
    .meta_mb_word      (meta_mb_word),
    .pipe_active       (c4_active),
    .lp0_data_bank     (c4_data_bank[0]),
    .lp0_meta_bank     (c4_meta_bank[0]),
    .lp1_data_bank     (c4_data_bank[1]),
    .lp1_meta_bank     (c4_meta_bank[1]),
    .sp_meta_bank      (c4_meta_bank[2]),
    .replay_data_valid (c4_replay_data_valid),
    .replay_data       (c4_replay_data),
    .replay_meta_valid (c4_replay_meta_valid),
    .replay_meta       (c4_replay_meta),
    .mb_read_issued    (mb_read_issued),
    .mb_read_meta      (mb_read_meta),
    .lp0_data          (c5_stored_data[0]),
    .lp0_meta          (c5_stored_meta[0]),
    .lp1_data          (c5_stored_data[1]),
    .lp1_meta          (c5_stored_meta[1]),
    .sp_meta           (c5_stored_meta[2]),
    .mb_read_valid     (mb_read_valid),
    .mb_read_data      (mb_read_data)
  );

  // ==========================================================================
  // Check and load alignment
  // ==========================================================================
  lsu_check_align #(
    .IS_STORE   (1'b0),
    .INDEX_BITS (SLOT_BITS),
    .MARK_BITS  (MARK_BITS)
  ) u_check_lp0 (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cfg_check_enable     (cfg_check_enable),
    .c5_valid             (c5_valid[0]),
    .c5_replay            (c5_replay[0]),
    .c5_index             (c5_slot[0]),
    .c5_id                (c5_id[0]),
    .c5_va                (c5_va[0]),
    .c5_pa                (c5_pa[0]),
    .c5_sa_line           (c5_sa_line[0]),
    .c5_size              (c5_size[0]),
    .c5_signed            (c5_signed[0]),
    .c5_shadow            (c5_shadow[0]),
    .c5_illegal           (c5_illegal[0]),
    .c5_mark              (c5_mark[0]),
    .c5_need_data         (c5_need_data[0]),
    .c5_need_meta         (c5_need_meta[0]),
    .c5_misaligned        (c5_misaligned[0]),
    .c5_span_end          (c5_span_end[0]),
    .c5_lanes             (c5_lanes[0]),
    .c5_shift             (c5_shift[0]),
    .c5_sign_select       (c5_sign_select[0]),
    .c5_granted           (c5_granted[0]),
    .c5_data_hit          (c5_data_hit[0]),
    .c5_data_way          (c5_data_way[0]),
    .c5_meta_hit          (c5_meta_hit[0]),
    .c5_meta_way          (c5_meta_way[0]),
    .c5_replay_data_valid (c5_replay_data_valid[0]),
    .c5_replay_meta_valid (c5_replay_meta_valid[0]),
    .c5_replay_error      (c5_replay_error[0]),
    .c5_stored_data       (c5_stored_data[0]),
    .c5_stored_meta       (c5_stored_meta[0]),
    .forward_data         (load_forward_data[0]),
    .forward_mask         (load_forward_mask[0]),
    .forward_meta_valid   (load_forward_meta_valid[0]),
    .forward_meta         (load_forward_meta[0]),
    .forward_wait         (load_forward_wait[0]),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .resp_valid           (lp0_resp_valid),
    .resp_id              (lp0_resp_id),
    .resp_data            (lp0_resp_data),
    .resp_fault           (lp0_resp_fault),
    .res_done             (load_done_valid[0]),
    .res_wait             (load_wait_valid[0]),
    .res_replay           (load_replay[0]),
    .res_index            (load_slot[0]),
    .res_data_miss        (load_data_miss[0]),
    .res_meta_miss        (load_meta_miss[0]),
    .res_id               (load_id[0]),
    .res_va               (load_va[0]),
    .res_pa               (load_pa[0]),
    .res_sa_line          (load_sa_line[0]),
    .res_size             (load_size[0]),
    .res_signed           (load_signed[0]),
    .res_mark             (load_mark[0]),
    .res_data_valid       (load_data_valid[0]),
    .res_data             (load_data[0]),
    .res_meta_valid       (load_meta_valid[0]),
    .res_meta             (load_meta[0]),
    .res_check            (),
    .res_pass             (),
    .res_drop             (),
    .res_data_hit         (),
    .res_data_way         (),
    .res_meta_hit         (),
    .res_meta_way         (),
    .res_fault_count      (),
    .res_first_pass       (load_result_first_pass[0]),
    .busy                 (check_busy[0])
  );

  lsu_check_align #(
    .IS_STORE   (1'b0),
    .INDEX_BITS (SLOT_BITS),
    .MARK_BITS  (MARK_BITS)
  ) u_check_lp1 (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cfg_check_enable     (cfg_check_enable),
    .c5_valid             (c5_valid[1]),
    .c5_replay            (c5_replay[1]),
    .c5_index             (c5_slot[1]),
    .c5_id                (c5_id[1]),
    .c5_va                (c5_va[1]),
    .c5_pa                (c5_pa[1]),
    .c5_sa_line           (c5_sa_line[1]),
    .c5_size              (c5_size[1]),
    .c5_signed            (c5_signed[1]),
    .c5_shadow            (c5_shadow[1]),
    .c5_illegal           (c5_illegal[1]),
    .c5_mark              (c5_mark[1]),
    .c5_need_data         (c5_need_data[1]),
    .c5_need_meta         (c5_need_meta[1]),
    .c5_misaligned        (c5_misaligned[1]),
    .c5_span_end          (c5_span_end[1]),
    .c5_lanes             (c5_lanes[1]),
    .c5_shift             (c5_shift[1]),
    .c5_sign_select       (c5_sign_select[1]),
    .c5_granted           (c5_granted[1]),
    .c5_data_hit          (c5_data_hit[1]),
    .c5_data_way          (c5_data_way[1]),
    .c5_meta_hit          (c5_meta_hit[1]),
    .c5_meta_way          (c5_meta_way[1]),
    .c5_replay_data_valid (c5_replay_data_valid[1]),
    .c5_replay_meta_valid (c5_replay_meta_valid[1]),
    .c5_replay_error      (c5_replay_error[1]),
    .c5_stored_data       (c5_stored_data[1]),
    .c5_stored_meta       (c5_stored_meta[1]),
    .forward_data         (load_forward_data[1]),
    .forward_mask         (load_forward_mask[1]),
    .forward_meta_valid   (load_forward_meta_valid[1]),
    .forward_meta         (load_forward_meta[1]),
    .forward_wait         (load_forward_wait[1]),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .resp_valid           (lp1_resp_valid),
    .resp_id              (lp1_resp_id),
    .resp_data            (lp1_resp_data),
    .resp_fault           (lp1_resp_fault),
    .res_done             (load_done_valid[1]),
    .res_wait             (load_wait_valid[1]),
    .res_replay           (load_replay[1]),
    .res_index            (load_slot[1]),
    .res_data_miss        (load_data_miss[1]),
    .res_meta_miss        (load_meta_miss[1]),
    .res_id               (load_id[1]),
    .res_va               (load_va[1]),
    .res_pa               (load_pa[1]),
    .res_sa_line          (load_sa_line[1]),
    .res_size             (load_size[1]),
    .res_signed           (load_signed[1]),
    .res_mark             (load_mark[1]),
    .res_data_valid       (load_data_valid[1]),
    .res_data             (load_data[1]),
    .res_meta_valid       (load_meta_valid[1]),
    .res_meta             (load_meta[1]),
    .res_check            (),
    .res_pass             (),
    .res_drop             (),
    .res_data_hit         (),
    .res_data_way         (),
    .res_meta_hit         (),
    .res_meta_way         (),
    .res_fault_count      (),
    .res_first_pass       (load_result_first_pass[1]),
    .busy                 (check_busy[1])
  );

  lsu_check_align #(
    .IS_STORE   (1'b1),
    .INDEX_BITS (MARK_BITS),
    .MARK_BITS  (MARK_BITS)
  ) u_check_sp (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cfg_check_enable     (cfg_check_enable),
    .c5_valid             (c5_valid[2]),
    .c5_replay            (c5_replay[2]),
    .c5_index             (c5_entry),
    .c5_id                (c5_id[2]),
    .c5_va                (c5_va[2]),
    .c5_pa                (c5_pa[2]),
    .c5_sa_line           (c5_sa_line[2]),
    .c5_size              (c5_size[2]),
    .c5_signed            (c5_signed[2]),
    .c5_shadow            (c5_shadow[2]),
    .c5_illegal           (c5_illegal[2]),
    .c5_mark              (c5_mark[2]),
    .c5_need_data         (c5_need_data[2]),
    .c5_need_meta         (c5_need_meta[2]),
    .c5_misaligned        (c5_misaligned[2]),
    .c5_span_end          (c5_span_end[2]),
    .c5_lanes             (c5_lanes[2]),
    .c5_shift             (c5_shift[2]),
    .c5_sign_select       (c5_sign_select[2]),
    .c5_granted           (c5_granted[2]),
    .c5_data_hit          (c5_data_hit[2]),
    .c5_data_way          (c5_data_way[2]),
    .c5_meta_hit          (c5_meta_hit[2]),
    .c5_meta_way          (c5_meta_way[2]),
    .c5_replay_data_valid (c5_replay_data_valid[2]),
    .c5_replay_meta_valid (c5_replay_meta_valid[2]),
    .c5_replay_error      (c5_replay_error[2]),
    .c5_stored_data       (64'd0),
    .c5_stored_meta       (c5_stored_meta[2]),
    .forward_data         (64'd0),
    .forward_mask         (8'd0),
    .forward_meta_valid   (store_forward_meta_valid),
    .forward_meta         (store_forward_meta),
    .forward_wait         (store_forward_wait),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .resp_valid           (),
    .resp_id              (),
    .resp_data            (),
    .resp_fault           (),
    .res_done             (),
    .res_wait             (),
    .res_replay           (),
    .res_index            (check_entry),
    .res_data_miss        (),
    .res_meta_miss        (check_meta_missing),
    .res_id               (),
    .res_va               (),
    .res_pa               (),
    .res_sa_line          (),
    .res_size             (),
    .res_signed           (),
    .res_mark             (),
    .res_data_valid       (),
    .res_data             (),
    .res_meta_valid       (),
    .res_meta             (),
    .res_check            (check_valid),
    .res_pass             (check_pass),
    .res_drop             (check_drop),
    .res_data_hit         (check_data_hit),
    .res_data_way         (check_data_way),
    .res_meta_hit         (check_meta_hit),
    .res_meta_way         (check_meta_way),
    .res_fault_count      (sp_fault_count),
    .res_first_pass       (),
    .busy                 (check_busy[2])
  );

  // ==========================================================================
  // Store queue
  // ==========================================================================
  lsu_store_queue #(
    .SQ_DEPTH  (SQ_DEPTH),
    .MARK_BITS (MARK_BITS)
  ) u_sq (
    .clk                      (clk),
    .reset                    (reset),
    .scan_en                  (scan_en),
    .alloc_valid              (c1_alloc_valid[2]),
    .alloc_shadow             (c1_shadow[2]),
    .alloc_va                 (c1_va[2]),
    .alloc_pa                 (c1_pa[2]),
    .alloc_sa_line            (c1_sa_line[2]),
    .alloc_size               (c1_size[2]),
    .alloc_data               (c1_data[2]),
    .tail                     (sq_tail),
    .alloc_ready              (sq_alloc_ready),
    .empty                    (sq_empty),
    .load_query_valid         (c1_query_valid[1:0]),
    .load_query_pa            (c1_pa[1:0]),
    .load_query_granule       ({c1_va[1][43:4], c1_va[0][43:4]}),
    .load_query_size          (c1_size[1:0]),
    .load_query_mark          (c1_mark[1:0]),
    .load_query_replay        (c1_replay),
    .load_query_slot          (c1_slot),
    .load_forward_data        (load_forward_data),
    .load_forward_mask        (load_forward_mask),
    .load_forward_meta_valid  (load_forward_meta_valid),
    .load_forward_meta        (load_forward_meta),
    .load_forward_wait        (load_forward_wait),
    .store_query_valid        (c1_query_valid[2]),
    .store_query_granule      (c1_va[2][43:4]),
    .store_query_mark         (c1_mark[2]),
    .store_forward_meta_valid (store_forward_meta_valid),
    .store_forward_meta       (store_forward_meta),
    .store_forward_wait       (store_forward_wait),
    .check_valid              (check_valid),
    .check_entry              (check_entry),
    .check_pass               (check_pass),
    .check_drop               (check_drop),
    .check_meta_missing       (check_meta_missing),
    .check_data_hit           (check_data_hit),
    .check_data_way           (check_data_way),
    .check_meta_hit           (check_meta_hit),
    .check_meta_way           (check_meta_way),
    .replay_valid             (sq_replay_valid),
    .replay_entry             (sq_replay_entry),
    .replay_shadow            (sq_replay_shadow),
    .replay_va                (sq_replay_va),
    .replay_pa                (sq_replay_pa),
    .replay_size              (sq_replay_size),
    .replay_accept            (sq_replay_accept),
    .drain_valid              (drain_valid),
    .drain_meta               (drain_meta),
    .drain_bank               (drain_bank),
    .drain_row                (drain_row),
    .drain_way                (drain_way),
    .drain_word               (drain_word),
    .drain_data               (drain_data),
    .drain_mask               (drain_mask),
    .drain_grant              (drain_grant),
    .miss_valid               (sq_miss_valid),
    .miss_meta                (sq_miss_meta),
    .miss_line                (sq_miss_line),
    .miss_sa_line             (sq_miss_sa_line),
    .miss_head                (sq_miss_head),
    .miss_accept              (sq_miss_accept),
    .evict_valid              (evict_valid),
    .evict_meta               (evict_meta),
    .evict_set                (evict_set),
    .evict_way                (evict_way),
    .fill_done_valid          (fill_done_valid),
    .fill_done_meta           (fill_done_meta),
    .fill_done_line           (fill_done_line),
    .fill_done_way            (fill_done_way),
    .fill_done_error          (fill_done_error),
    .slot_valid               (slot_valid),
    .slot_mark                (slot_mark),
    .slot_word                (slot_word),
    .slot_mask                (slot_mask),
    .slot_granule             (slot_granule),
    .fault_bus                (sq_fault_bus)
  );

  // ==========================================================================
  // Miss buffers and L2 link
  // ==========================================================================
  lsu_miss_buffers #(
    .MARK_BITS (MARK_BITS)
  ) u_mb (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .cfg_check_enable      (cfg_check_enable),
    .cfg_shadow_base       (cfg_shadow_base),
    .cfg_asid              (cfg_asid),
    .load_done_valid       (load_done_valid),
    .load_wait_valid       (load_wait_valid),
    .load_replay           (load_replay),
    .load_slot             (load_slot),
    .load_data_miss        (load_data_miss),
    .load_meta_miss        (load_meta_miss),
    .load_id               (load_id),
    .load_va               (load_va),
    .load_pa               (load_pa),
    .load_sa_line          (load_sa_line),
    .load_size             (load_size),
    .load_signed           (load_signed),
    .load_mark             (load_mark),
    .load_data_valid       (load_data_valid),
    .load_data             (load_data),
    .load_meta_valid       (load_meta_valid),
    .load_meta             (load_meta),
    .replay_valid          (replay_valid),
    .replay_slot           (replay_slot),
    .replay_id             (replay_id),
    .replay_va             (replay_va),
    .replay_pa             (replay_pa),
    .replay_size           (replay_size),
    .replay_signed         (replay_signed),
    .replay_mark           (replay_mark),
    .replay_data_valid     (replay_data_valid),
    .replay_data           (replay_data),
    .replay_meta_valid     (replay_meta_valid),
    .replay_meta           (replay_meta),
    .replay_error          (replay_error),
    .replay_accept         (replay_accept),
    .slot_free             (slot_free),
    .slot_valid            (slot_valid),
    .slot_mark             (slot_mark),
    .slot_word             (slot_word),
    .slot_mask             (slot_mask),
    .slot_granule          (slot_granule),
    .sq_miss_valid         (sq_miss_valid),
    .sq_miss_meta          (sq_miss_meta),
    .sq_miss_line          (sq_miss_line),
    .sq_miss_sa_line       (sq_miss_sa_line),
    .sq_miss_head          (sq_miss_head),
    .sq_miss_accept        (sq_miss_accept),
    .drain_valid           (drain_valid),
    .drain_grant           (drain_grant),
    .drain_meta            (drain_meta),
    .drain_row             (drain_row),
    .drain_way             (drain_way),
    .drain_word            (drain_word),
    .drain_data            (drain_data),
    .drain_mask            (drain_mask),
    .bank_valid            (mb_bank_valid),
    .bank_meta             (mb_bank_meta),
    .bank_write            (mb_bank_write),
    .bank_mask             (mb_bank_mask),
    .bank_row              (mb_bank_row),
    .bank_way              (mb_bank_way),
    .bank_data             (mb_bank_data),
    .bank_grant            (mb_bank_grant),
    .bank_read_valid       (mb_read_valid),
    .bank_read_data        (mb_read_data),
    .tag_valid             (mb_tag_valid),
    .tag_data              (mb_tag_data),
    .tag_meta              (mb_tag_meta),
    .tag_write             (mb_tag_write),
    .tag_set               (mb_tag_set),
    .tag_data_way          (mb_tag_data_way),
    .tag_meta_way          (mb_tag_meta_way),
    .tag_data_tag          (mb_tag_data_tag),
    .tag_meta_tag          (mb_tag_meta_tag),
    .tag_done              (mb_tag_done),
    .tag_data_row          (mb_tag_data_row),
    .tag_meta_row          (mb_tag_meta_row),
    .data_valid            (data_valid),
    .meta_valid            (meta_valid),
    .evict_valid           (evict_valid),
    .evict_meta            (evict_meta),
    .evict_set             (evict_set),
    .evict_way             (evict_way),
    .fill_done_valid       (fill_done_valid),
    .fill_done_meta        (fill_done_meta),
    .fill_done_line        (fill_done_line),
    .fill_done_way         (fill_done_way),
    .fill_done_error       (fill_done_error),
    .flush_request         (flush_request),
    .flush_invalidate_meta (flush_invalidate_meta),
    .flush_data            (flush_data),
    .flush_done            (flush_done),
    .idle                  (mb_idle),
    .binv_enable           (binv_enable),
    .l2_req_valid          (l2_req_valid),
    .l2_req_id             (l2_req_id),
    .l2_req_addr           (l2_req_addr),
    .l2_req_ready          (l2_req_ready),
    .l2_binv_valid         (l2_binv_valid),
    .l2_binv_addr          (l2_binv_addr),
    .l2_binv_ready         (l2_binv_ready),
    .l2_fill_valid         (l2_fill_valid),
    .l2_fill_id            (l2_fill_id),
    .l2_fill_beat          (l2_fill_beat),
    .l2_fill_error         (l2_fill_error),
    .l2_fill_data          (l2_fill_data),
    .l2_fill_credit        (l2_fill_credit),
    .l2_wb_valid           (l2_wb_valid),
    .l2_wb_kind            (l2_wb_kind),
    .l2_wb_addr            (l2_wb_addr),
    .l2_wb_beat            (l2_wb_beat),
    .l2_wb_data            (l2_wb_data),
    .l2_wb_credit          (l2_wb_credit)
  );

  // ==========================================================================
  // Readiness and commit sequence
  // ==========================================================================
  assign load_first_pass[0] = {load_result_first_pass[0], front_first_pass[0]};
  assign load_first_pass[1] = {load_result_first_pass[1], front_first_pass[1]};

  lsu_quiesce u_quiesce (
    .clk                        (clk),
    .reset                      (reset),
    .cfg_ready                  (cfg_ready),
    .cfg_change_request         (cfg_change_request),
    .cfg_change_invalidate_meta (cfg_change_invalidate_meta),
    .cfg_change_invalidate_data (cfg_change_invalidate_data),
    .cfg_change_apply           (cfg_change_apply),
    .pipes_busy                 ((|front_busy) | (|check_busy)),
    .sq_empty                   (sq_empty),
    .mb_idle                    (mb_idle),
    .load_first_pass            (load_first_pass),
    .slot_free                  (slot_free),
    .sq_alloc_ready             (sq_alloc_ready),
    .load_accept_enable         (load_accept_enable),
    .store_accept_enable        (store_accept_enable),
    .flush_request              (flush_request),
    .flush_invalidate_meta      (flush_invalidate_meta),
    .flush_data                 (flush_data),
    .flush_done                 (flush_done),
    .binv_enable                (binv_enable)
  );

  // ==========================================================================
  // Fault counters and scan
  // ==========================================================================
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      fault_count_inc[i] = COUNT_BITS'(sp_fault_count[i]);
    end
    fault_count_inc[COUNT_BUS] = sq_fault_bus;
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
