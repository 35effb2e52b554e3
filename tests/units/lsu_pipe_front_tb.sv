// ============================================================================
// lsu_pipe_front_tb.sv  --  unit test of the pipe front end
// ============================================================================
module lsu_pipe_front_tb;
  import lsu_pkg::*;

  logic        clk = 1'b0;
  logic        reset;
  int          errors = 0;

  always #5 clk = ~clk;

  logic        pin_valid;
  logic [7:0]  pin_id;
  logic [43:0] pin_va;
  logic [39:0] pin_pa;
  logic [1:0]  pin_size;
  logic        pin_signed;
  logic [1:0]  pin_op;
  logic        accept_enable;
  logic        tag_hold;
  logic        replay_valid;
  logic [3:0]  replay_index;
  logic        replay_data_valid;
  logic        replay_meta_valid;
  logic        check_enable;
  logic [5:0]  sq_tail;
  logic        evict_valid;
  logic        evict_meta;
  logic [5:0]  evict_set;
  logic [2:0]  evict_way;
  logic        c1_granted;
  logic        c3_data_hit;
  logic [2:0]  c3_data_way;
  logic        c3_meta_hit;
  logic [1:0]  c3_meta_way;

  // Load pipe outputs
  logic        load_ready;
  logic        load_replay_accept;
  logic        load_data_request;
  logic [2:0]  load_data_bank;
  logic [5:0]  load_data_row;
  logic        load_meta_request;
  logic [2:0]  load_meta_bank;
  logic [5:0]  load_meta_row;
  logic        load_data_lookup;
  logic [27:0] load_data_tag;
  logic        load_meta_lookup;
  logic [43:0] load_meta_tag;
  logic        load_query_valid;
  logic [5:0]  load_mark;
  logic [39:6] load_sa_line;
  logic [39:6] load_c5_sa_line;
  logic        load_c5_valid;
  logic        load_c5_replay;
  logic [3:0]  load_c5_index;
  logic [7:0]  load_c5_id;
  logic [43:0] load_c5_va;
  logic [5:0]  load_c5_mark;
  logic        load_c5_granted;
  logic        load_c5_need_data;
  logic        load_c5_data_hit;
  logic [4:0]  load_first_pass;
  logic        load_busy;

  // Store pipe outputs
  logic        store_ready;
  logic        store_alloc_valid;
  logic        store_data_lookup;
  logic        store_meta_lookup;
  logic        store_meta_request;
  logic        store_query_valid;
  logic [5:0]  store_c5_index;
  logic        store_c5_valid;
  logic        store_c5_data_hit;
  logic        store_c5_meta_hit;
  logic        store_c5_illegal;
  logic        store_replay_valid;
  logic        store_replay_accept;
  logic [5:0]  store_mark;

  lsu_pipe_front #(
    .IS_STORE   (1'b0),
    .INDEX_BITS (4),
    .MARK_BITS  (6)
  ) u_load (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .pin_valid            (pin_valid),
    .pin_id               (pin_id),
    .pin_va               (pin_va),
    .pin_pa               (pin_pa),
    .pin_size             (pin_size),
    .pin_signed           (pin_signed),
    .pin_op               (2'd0),
    .pin_data             (64'd0),
    .pin_ready            (load_ready),
    .accept_enable        (accept_enable),
    .tag_hold             (tag_hold),
    .replay_valid         (replay_valid),
    .replay_index         (replay_index),
    .replay_id            (8'hee),
    .replay_va            (44'h0_0000_1230),
    .replay_pa            (40'h00_0000_1230),
    .replay_size          (2'd2),
    .replay_signed        (1'b0),
    .replay_shadow        (1'b0),
    .replay_mark          (6'd21),
    .replay_data_valid    (replay_data_valid),
    .replay_data          (64'd0),
    .replay_meta_valid    (replay_meta_valid),
    .replay_meta          (8'd0),
    .replay_error         (1'b0),
    .replay_accept        (load_replay_accept),
    .cfg_check_enable     (check_enable),
    .cfg_shadow_base      (28'h123_4567),
    .cfg_asid             (16'hbeef),
    .sq_tail              (sq_tail),
    .c1_data_request      (load_data_request),
    .c1_data_bank         (load_data_bank),
    .c1_data_row          (load_data_row),
    .c1_meta_request      (load_meta_request),
    .c1_meta_bank         (load_meta_bank),
    .c1_meta_row          (load_meta_row),
    .c1_granted           (c1_granted),
    .c1_data_lookup       (load_data_lookup),
    .c1_data_tag          (load_data_tag),
    .c1_meta_lookup       (load_meta_lookup),
    .c1_meta_tag          (load_meta_tag),
    .c1_query_valid       (load_query_valid),
    .c1_alloc_valid       (),
    .c1_shadow            (),
    .c1_mark              (load_mark),
    .c1_va                (),
    .c1_pa                (),
    .c1_sa_line           (load_sa_line),
    .c1_size              (),
    .c1_data              (),
    .c3_data_hit          (c3_data_hit),
    .c3_data_way          (c3_data_way),
    .c3_meta_hit          (c3_meta_hit),
    .c3_meta_way          (c3_meta_way),
    .c3_meta_byte         (),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .c4_active            (),
    .c4_data_bank         (),
    .c4_meta_bank         (),
    .c4_replay_data_valid (),
    .c4_replay_data       (),
    .c4_replay_meta_valid (),
    .c4_replay_meta       (),
    .c5_valid             (load_c5_valid),
    .c5_replay            (load_c5_replay),
    .c5_index             (load_c5_index),
    .c5_id                (load_c5_id),
    .c5_va                (load_c5_va),
    .c5_pa                (),
    .c5_sa_line           (load_c5_sa_line),
    .c5_size              (),
    .c5_signed            (),
    .c5_shadow            (),
    .c5_illegal           (),
    .c5_mark              (load_c5_mark),
    .c5_need_data         (load_c5_need_data),
    .c5_need_meta         (),
    .c5_granted           (load_c5_granted),
    .c5_data_hit          (load_c5_data_hit),
    .c5_data_way          (),
    .c5_meta_hit          (),
    .c5_meta_way          (),
    .c5_replay_data_valid (),
    .c5_replay_meta_valid (),
    .c5_replay_error      (),
    .first_pass           (load_first_pass),
    .busy                 (load_busy)
  );

  lsu_pipe_front #(
    .IS_STORE   (1'b1),
    .INDEX_BITS (6),
    .MARK_BITS  (6)
  ) u_store (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .pin_valid            (pin_valid),
    .pin_id               (pin_id),
    .pin_va               (pin_va),
    .pin_pa               (pin_pa),
    .pin_size             (pin_size),
    .pin_signed           (1'b0),
    .pin_op               (pin_op),
    .pin_data             (64'd0),
    .pin_ready            (store_ready),
    .accept_enable        (accept_enable),
    .tag_hold             (tag_hold),
    .replay_valid         (store_replay_valid),
    .replay_index         (6'd37),
    .replay_id            (8'd0),
    .replay_va            (44'h0_0000_1230),
    .replay_pa            (40'h00_0000_1230),
    .replay_size          (2'd3),
    .replay_signed        (1'b0),
    .replay_shadow        (1'b0),
    .replay_mark          (6'd37),
    .replay_data_valid    (1'b0),
    .replay_data          (64'd0),
    .replay_meta_valid    (1'b0),
    .replay_meta          (8'd0),
    .replay_error         (1'b0),
    .replay_accept        (store_replay_accept),
    .cfg_check_enable     (check_enable),
    .cfg_shadow_base      (28'h123_4567),
    .cfg_asid             (16'hbeef),
    .sq_tail              (sq_tail),
    .c1_data_request      (),
    .c1_data_bank         (),
    .c1_data_row          (),
    .c1_meta_request      (store_meta_request),
    .c1_meta_bank         (),
    .c1_meta_row          (),
    .c1_granted           (c1_granted),
    .c1_data_lookup       (store_data_lookup),
    .c1_data_tag          (),
    .c1_meta_lookup       (store_meta_lookup),
    .c1_meta_tag          (),
    .c1_query_valid       (store_query_valid),
    .c1_alloc_valid       (store_alloc_valid),
    .c1_shadow            (),
    .c1_mark              (store_mark),
    .c1_va                (),
    .c1_pa                (),
    .c1_sa_line           (),
    .c1_size              (),
    .c1_data              (),
    .c3_data_hit          (c3_data_hit),
    .c3_data_way          (c3_data_way),
    .c3_meta_hit          (c3_meta_hit),
    .c3_meta_way          (c3_meta_way),
    .c3_meta_byte         (),
    .evict_valid          (evict_valid),
    .evict_meta           (evict_meta),
    .evict_set            (evict_set),
    .evict_way            (evict_way),
    .c4_active            (),
    .c4_data_bank         (),
    .c4_meta_bank         (),
    .c4_replay_data_valid (),
    .c4_replay_data       (),
    .c4_replay_meta_valid (),
    .c4_replay_meta       (),
    .c5_valid             (store_c5_valid),
    .c5_replay            (),
    .c5_index             (store_c5_index),
    .c5_id                (),
    .c5_va                (),
    .c5_pa                (),
    .c5_sa_line           (),
    .c5_size              (),
    .c5_signed            (),
    .c5_shadow            (),
    .c5_illegal           (store_c5_illegal),
    .c5_mark              (),
    .c5_need_data         (),
    .c5_need_meta         (),
    .c5_granted           (),
    .c5_data_hit          (store_c5_data_hit),
    .c5_data_way          (),
    .c5_meta_hit          (store_c5_meta_hit),
    .c5_meta_way          (),
    .c5_replay_data_valid (),
    .c5_replay_meta_valid (),
    .c5_replay_error      (),
    .first_pass           (),
    .busy                 ()
  );

  task automatic check(string what, logic condition);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  task automatic quiet();
    pin_valid         = 1'b0;
    replay_valid      = 1'b0;
    tag_hold          = 1'b0;
    evict_valid       = 1'b0;
    c3_data_hit       = 1'b0;
    c3_meta_hit       = 1'b0;
  endtask

  initial begin
    reset             = 1'b1;
    accept_enable     = 1'b0;
    check_enable      = 1'b1;
    sq_tail           = 6'd5;
    c1_granted        = 1'b1;
    replay_index      = 4'd9;
    replay_data_valid = 1'b0;
    replay_meta_valid = 1'b0;
    pin_id            = 8'h11;
    pin_va            = 44'h0ab_ffff_1238;
    pin_pa            = 40'h55_6677_8238;
    pin_size          = 2'd3;
    pin_signed        = 1'b0;
    pin_op            = 2'd0;
    c3_data_way       = 3'd6;
    c3_meta_way       = 2'd2;
    evict_meta        = 1'b0;
    evict_set         = '0;
    evict_way         = '0;
    store_replay_valid = 1'b0;
    quiet();
    repeat (2) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    check("not ready while disabled", !load_ready && !store_ready);

    // Ready follows the enable one cycle later
    accept_enable = 1'b1;
    @(negedge clk);
    check("ready after enable", load_ready && store_ready);

    // A load: decode in cycle 1, fields in cycle 5
    pin_valid = 1'b1;
    @(negedge clk);
    quiet();
    check("load in cycle 1", load_data_request && load_meta_request && load_data_lookup && load_meta_lookup && load_query_valid);
    check("load data bank", load_data_bank == 3'd7 && load_data_row == 6'h08);
    check("load meta bank", load_meta_bank == 3'd4 && load_meta_row == 6'h04);
    check("load data tag", load_data_tag == 28'h556_6778);
    check("load meta tag", load_meta_tag == {16'hbeef, 28'h0ab_ffff});
    check("load shadow line", load_sa_line == {28'h0ab_ffff + 28'h123_4567, 6'h04});
    check("load mark is tail", load_mark == 6'd5);
    check("first pass counted", load_first_pass == 5'b00001);
    c1_granted = 1'b0;
    @(negedge clk);
    c1_granted = 1'b1;
    @(negedge clk);
    c3_data_hit = 1'b1;
    @(negedge clk);
    c3_data_hit = 1'b0;
    @(negedge clk);
    check("load in cycle 5", load_c5_valid && !load_c5_replay && load_c5_id == 8'h11 && load_c5_va == pin_va);
    check("load lost its bank", !load_c5_granted && load_c5_need_data && load_c5_data_hit);
    check("load mark kept", load_c5_mark == 6'd5);
    check("load shadow line kept", load_c5_sa_line == {28'h0ab_ffff + 28'h123_4567, 6'h04});
    @(negedge clk);
    check("pipe empties", !load_c5_valid && !load_busy);

    // Misaligned load and illegal store ask for nothing
    pin_valid = 1'b1;
    pin_size  = 2'd2;
    pin_va    = 44'h0ab_cdef_1236;
    pin_op    = 2'd2;
    @(negedge clk);
    quiet();
    check("misaligned load asks nothing", !load_data_request && !load_meta_request && !load_query_valid && !load_data_lookup);
    check("illegal store not allocated", !store_alloc_valid && !store_data_lookup && !store_meta_lookup);
    repeat (4) @(negedge clk);
    check("illegal store reaches cycle 5", store_c5_valid && store_c5_illegal);

    // Shadow write looks up its metadata line only
    pin_valid = 1'b1;
    pin_op    = 2'd1;
    pin_size  = 2'd1;
    pin_va    = 44'h0ab_cdef_1260;
    @(negedge clk);
    quiet();
    check("shadow write allocated", store_alloc_valid && store_meta_lookup && !store_data_lookup && !store_meta_request && !store_query_valid);

    // Store with checking off still looks up its data line
    check_enable = 1'b0;
    pin_valid    = 1'b1;
    pin_op       = 2'd0;
    pin_va       = 44'h0ab_cdef_1232;
    @(negedge clk);
    quiet();
    check("unchecked store", store_alloc_valid && store_data_lookup && !store_meta_lookup && !store_query_valid);
    check("unchecked load", load_data_request && !load_meta_request && load_query_valid);
    check_enable = 1'b1;

    // A store's hit is dropped when its line is evicted on the way
    @(negedge clk);
    @(negedge clk);
    c3_data_hit = 1'b1;
    c3_meta_hit = 1'b1;
    @(negedge clk);
    quiet();
    evict_valid = 1'b1;
    evict_meta  = 1'b0;
    evict_set   = 6'h08;
    evict_way   = 3'd6;
    @(negedge clk);
    quiet();
    check("store loses its evicted data way", store_c5_valid && !store_c5_data_hit && store_c5_meta_hit);
    check("load keeps its hit", load_c5_data_hit);
    check("store entry is the tail", store_c5_index == 6'd5);

    // A replay lowers ready and is taken in the cycle with ready low, never
    // while ready is high, whether or not a request is presented
    @(negedge clk);
    replay_valid = 1'b1;
    pin_valid    = 1'b0;
    #1;
    check("no replay while ready is high", !load_replay_accept);
    @(negedge clk);
    pin_valid = 1'b1;
    check("ready lowered for replay", !load_ready);
    #1;
    check("replay taken", load_replay_accept);
    @(negedge clk);
    quiet();
    check("replay in cycle 1", load_mark == 6'd21 && load_first_pass[0] == 1'b0);
    repeat (4) @(negedge clk);
    check("replay in cycle 5", load_c5_valid && load_c5_replay && load_c5_index == 4'd9 && load_c5_id == 8'hee);

    // Captured values skip the banks
    replay_valid      = 1'b1;
    replay_data_valid = 1'b1;
    replay_meta_valid = 1'b1;
    @(negedge clk);
    @(negedge clk);
    quiet();
    replay_data_valid = 1'b0;
    replay_meta_valid = 1'b0;
    check("captured replay needs no bank", !load_data_request && !load_meta_request && !load_data_lookup && load_query_valid);

    // A rechecked store forwards from entries older than itself
    @(negedge clk);
    quiet();
    store_replay_valid = 1'b1;
    @(negedge clk);
    #1;
    check("store recheck taken", store_replay_accept);
    @(negedge clk);
    store_replay_valid = 1'b0;
    check("store recheck marks its own entry", store_mark == 6'd37 && !store_alloc_valid && store_query_valid);

    // A tag window stops both pins and replays
    @(negedge clk);
    tag_hold     = 1'b1;
    replay_valid = 1'b1;
    #1;
    check("no replay under hold", !load_replay_accept);
    @(negedge clk);
    check("no ready under hold", !load_ready && !store_ready);

    if (errors == 0) begin
      $display("PASS lsu_pipe_front_tb");
    end else begin
      $fatal(1, "FAIL lsu_pipe_front_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
