// ============================================================================
// lsu_check_align_tb.sv  --  unit test of check and load alignment
// ============================================================================
module lsu_check_align_tb;
  import lsu_pkg::*;

  logic        clk = 1'b0;
  logic        reset;
  logic        check_enable;
  int          errors = 0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Stimulus shared by the load and store instances
  // ==========================================================================
  logic        c5_valid;
  logic        c5_replay;
  logic [3:0]  c5_index;
  logic [7:0]  c5_id;
  logic [43:0] c5_va;
  logic [39:0] c5_pa;
  logic [1:0]  c5_size;
  logic        c5_signed;
  logic        c5_shadow;
  logic        c5_illegal;
  logic        c5_need_data;
  logic        c5_need_meta;
  logic        c5_granted;
  logic        c5_data_hit;
  logic        c5_meta_hit;
  logic        c5_replay_data_valid;
  logic [63:0] c5_replay_data;
  logic        c5_replay_meta_valid;
  logic [7:0]  c5_replay_meta;
  logic        c5_replay_error;
  logic [63:0] c5_bank_data;
  logic [7:0]  c5_bank_meta;
  logic [63:0] forward_data;
  logic [7:0]  forward_mask;
  logic        forward_meta_valid;
  logic [7:0]  forward_meta;
  logic        forward_wait;

  // Registered by the front end and the return crossbar in cycle 4
  logic [63:0] stored_data;
  logic [7:0]  stored_meta;

  assign stored_data = c5_replay_data_valid ? c5_replay_data : c5_bank_data;
  assign stored_meta = c5_replay_meta_valid ? c5_replay_meta : c5_bank_meta;

  logic [4:0]  span_end;
  logic [7:0]  lanes;
  logic        load_misaligned;
  logic        shadow_misaligned;
  logic [7:0]  shift;
  logic [7:0]  sign_select;

  assign span_end          = {1'b0, c5_va[3:0]} + (5'd1 << c5_size);
  assign lanes             = 8'((16'd1 << (1 << c5_size)) - 1) << c5_va[2:0];
  assign load_misaligned   = ({1'b0, c5_va[2:0]} + (4'd1 << c5_size)) > 4'd8;
  assign shadow_misaligned = ({1'b0, c5_va[6:4]} + (4'd1 << c5_size)) > 4'd8;
  assign shift             = 8'd1 << c5_va[2:0];
  assign sign_select       = c5_signed ? 8'd1 << 3'(c5_va[2:0] + (3'd1 << c5_size) - 3'd1) : 8'd0;

  logic        resp_valid;
  logic [7:0]  resp_id;
  logic [63:0] resp_data;
  logic [2:0]  resp_fault;
  logic        load_done;
  logic        load_wait;
  logic        load_data_miss;
  logic        load_meta_miss;
  logic        load_data_valid;
  logic [63:0] load_data;
  logic        load_meta_valid;
  logic [7:0]  load_meta;
  logic        store_check;
  logic        store_pass;
  logic        store_drop;
  logic [4:0]  store_count;

  lsu_check_align #(
    .IS_STORE   (1'b0),
    .INDEX_BITS (4),
    .MARK_BITS  (6)
  ) u_load (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .cfg_check_enable     (check_enable),
    .c5_valid             (c5_valid),
    .c5_replay            (c5_replay),
    .c5_index             (c5_index),
    .c5_id                (c5_id),
    .c5_va                (c5_va),
    .c5_pa                (c5_pa),
    .c5_sa_line           (34'd0),
    .c5_size              (c5_size),
    .c5_signed            (c5_signed),
    .c5_shadow            (1'b0),
    .c5_illegal           (1'b0),
    .c5_mark              (6'd0),
    .c5_need_data         (c5_need_data),
    .c5_need_meta         (c5_need_meta),
    .c5_misaligned        (load_misaligned),
    .c5_span_end          (span_end),
    .c5_lanes             (lanes),
    .c5_shift             (shift),
    .c5_sign_select       (sign_select),
    .c5_granted           (c5_granted),
    .c5_data_hit          (c5_data_hit),
    .c5_data_way          (3'd0),
    .c5_meta_hit          (c5_meta_hit),
    .c5_meta_way          (2'd0),
    .c5_replay_data_valid (c5_replay_data_valid),
    .c5_replay_meta_valid (c5_replay_meta_valid),
    .c5_replay_error      (c5_replay_error),
    .c5_stored_data       (stored_data),
    .c5_stored_meta       (stored_meta),
    .forward_data         (forward_data),
    .forward_mask         (forward_mask),
    .forward_meta_valid   (forward_meta_valid),
    .forward_meta         (forward_meta),
    .forward_wait         (forward_wait),
    .evict_valid          (1'b0),
    .evict_meta           (1'b0),
    .evict_set            (6'd0),
    .evict_way            (3'd0),
    .resp_valid           (resp_valid),
    .resp_id              (resp_id),
    .resp_data            (resp_data),
    .resp_fault           (resp_fault),
    .res_done             (load_done),
    .res_wait             (load_wait),
    .res_replay           (),
    .res_index            (),
    .res_data_miss        (load_data_miss),
    .res_meta_miss        (load_meta_miss),
    .res_id               (),
    .res_va               (),
    .res_pa               (),
    .res_sa_line          (),
    .res_size             (),
    .res_signed           (),
    .res_mark             (),
    .res_data_valid       (load_data_valid),
    .res_data             (load_data),
    .res_meta_valid       (load_meta_valid),
    .res_meta             (load_meta),
    .res_check            (),
    .res_pass             (),
    .res_drop             (),
    .res_data_hit         (),
    .res_data_way         (),
    .res_meta_hit         (),
    .res_meta_way         (),
    .res_fault_count      (),
    .res_first_pass       (),
    .busy                 ()
  );

  lsu_check_align #(
    .IS_STORE   (1'b1),
    .INDEX_BITS (6),
    .MARK_BITS  (6)
  ) u_store (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .cfg_check_enable     (check_enable),
    .c5_valid             (c5_valid),
    .c5_replay            (c5_replay),
    .c5_index             (6'd0),
    .c5_id                (8'd0),
    .c5_va                (c5_va),
    .c5_pa                (c5_pa),
    .c5_sa_line           (34'd0),
    .c5_size              (c5_size),
    .c5_signed            (1'b0),
    .c5_shadow            (c5_shadow),
    .c5_illegal           (c5_illegal),
    .c5_mark              (6'd0),
    .c5_need_data         (1'b0),
    .c5_need_meta         (c5_need_meta & ~c5_shadow),
    .c5_misaligned        (c5_shadow ? shadow_misaligned : load_misaligned),
    .c5_span_end          (span_end),
    .c5_lanes             (8'd0),
    .c5_shift             (8'd0),
    .c5_sign_select       (8'd0),
    .c5_granted           (c5_granted),
    .c5_data_hit          (c5_data_hit),
    .c5_data_way          (3'd0),
    .c5_meta_hit          (c5_meta_hit),
    .c5_meta_way          (2'd0),
    .c5_replay_data_valid (1'b0),
    .c5_replay_meta_valid (1'b0),
    .c5_replay_error      (1'b0),
    .c5_stored_data       (64'd0),
    .c5_stored_meta       (c5_bank_meta),
    .forward_data         (64'd0),
    .forward_mask         (8'd0),
    .forward_meta_valid   (forward_meta_valid),
    .forward_meta         (forward_meta),
    .forward_wait         (forward_wait),
    .evict_valid          (1'b0),
    .evict_meta           (1'b0),
    .evict_set            (6'd0),
    .evict_way            (3'd0),
    .resp_valid           (),
    .resp_id              (),
    .resp_data            (),
    .resp_fault           (),
    .res_done             (),
    .res_wait             (),
    .res_replay           (),
    .res_index            (),
    .res_data_miss        (),
    .res_meta_miss        (),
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
    .res_check            (store_check),
    .res_pass             (store_pass),
    .res_drop             (store_drop),
    .res_data_hit         (),
    .res_data_way         (),
    .res_meta_hit         (),
    .res_meta_way         (),
    .res_fault_count      (store_count),
    .res_first_pass       (),
    .busy                 ()
  );

  // ==========================================================================
  // Reference
  // ==========================================================================
  // Memory order as the interface states it: each byte from the youngest
  // older store, else memory; the metadata byte from the youngest older
  // shadow write, else memory.
  logic        want_decided;
  logic [2:0]  want_fault;
  logic [63:0] want_data;
  logic        want_store_pass;
  logic        want_store_drop;
  logic [4:0]  want_store_count;

  task automatic reference();
    int          bytes;
    logic [7:0]  lanes;
    logic [63:0] memory;
    logic [63:0] word;
    logic [7:0]  meta;
    logic        have_data;
    logic        have_meta;
    logic        misaligned;
    logic        store_misaligned;
    logic [63:0] value;

    bytes      = 1 << c5_size;
    lanes      = 8'(((1 << bytes) - 1) << c5_va[2:0]);
    misaligned = (int'(c5_va[2:0]) + bytes) > 8;
    memory     = c5_replay_data_valid ? c5_replay_data : c5_bank_data;
    for (int lane = 0; lane < 8; lane++) begin
      word[8 * lane +: 8] = forward_mask[lane] ? forward_data[8 * lane +: 8] : memory[8 * lane +: 8];
    end
    meta      = forward_meta_valid ? forward_meta : (c5_replay_meta_valid ? c5_replay_meta : c5_bank_meta);
    have_data = c5_replay_data_valid || (c5_need_data && c5_granted && c5_data_hit) || ((forward_mask & lanes) == lanes);
    have_meta = !check_enable || forward_meta_valid || c5_replay_meta_valid || (c5_need_meta && c5_granted && c5_meta_hit);

    want_decided = misaligned || c5_replay_error || (!forward_wait && have_data && have_meta);
    if (misaligned) want_fault = 3'd3;
    else if (c5_replay_error) want_fault = 3'd4;
    else if (check_enable && !meta[7]) want_fault = 3'd1;
    else if (check_enable && int'(c5_va[3:0]) + bytes > int'(meta[4:0])) want_fault = 3'd2;
    else want_fault = 3'd0;

    value = word >> (8 * c5_va[2:0]);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (bit_index >= 8 * bytes) begin
        value[bit_index] = c5_signed ? value[8 * bytes - 1] : 1'b0;
      end
    end
    want_data = (want_fault == 3'd0) ? value : 64'd0;

    // Store pipe: shadow writes are checked for alignment only
    store_misaligned = c5_shadow ? (int'(c5_va[6:4]) + bytes) > 8 : misaligned;
    want_store_count = '0;
    want_store_pass  = 1'b0;
    want_store_drop  = 1'b0;
    if (c5_illegal) begin
      want_store_count[4] = 1'b1;
    end else if (store_misaligned) begin
      want_store_count[2] = 1'b1;
    end else if (c5_shadow || !check_enable) begin
      want_store_pass = 1'b1;
    end else if (!forward_wait && (forward_meta_valid || (c5_need_meta && c5_granted && c5_meta_hit))) begin
      if (!meta[7]) begin
        want_store_drop     = 1'b1;
        want_store_count[0] = 1'b1;
      end else if (int'(c5_va[3:0]) + bytes > int'(meta[4:0])) begin
        want_store_drop     = 1'b1;
        want_store_count[1] = 1'b1;
      end else begin
        want_store_pass = 1'b1;
      end
    end
  endtask

  task automatic randomize_request();
    c5_valid             = 1'b1;
    c5_replay            = 1'($urandom);
    c5_index             = 4'($urandom);
    c5_id                = 8'($urandom);
    c5_va                = {$urandom, $urandom};
    c5_pa                = {$urandom, $urandom};
    c5_size              = 2'($urandom);
    c5_signed            = 1'($urandom);
    c5_shadow            = ($urandom_range(3) == 0);
    c5_illegal           = ($urandom_range(7) == 0);
    c5_granted           = ($urandom_range(5) != 0);
    c5_data_hit          = ($urandom_range(5) != 0);
    c5_meta_hit          = ($urandom_range(5) != 0);
    c5_replay_data_valid = c5_replay & 1'($urandom);
    c5_replay_data       = {$urandom, $urandom};
    c5_replay_meta_valid = c5_replay & 1'($urandom);
    c5_replay_meta       = 8'($urandom);
    c5_replay_error      = c5_replay & ($urandom_range(7) == 0);
    c5_need_data         = ~c5_replay_data_valid;
    c5_need_meta         = check_enable & ~c5_replay_meta_valid;
    c5_bank_data         = {$urandom, $urandom};
    c5_bank_meta         = {1'($urandom), 2'($urandom), 5'($urandom_range(16))};
    forward_data         = {$urandom, $urandom};
    forward_mask         = ($urandom_range(2) == 0) ? 8'($urandom) : 8'd0;
    forward_meta_valid   = ($urandom_range(3) == 0);
    forward_meta         = {1'($urandom), 2'($urandom), 5'($urandom_range(16))};
    forward_wait         = ($urandom_range(7) == 0);
  endtask

  initial begin
    reset        = 1'b1;
    check_enable = 1'b1;
    c5_valid     = 1'b0;
    repeat (2) @(negedge clk);
    reset = 1'b0;

    for (int trial = 0; trial < 4000; trial++) begin
      @(negedge clk);
      check_enable = ($urandom_range(4) != 0);
      randomize_request();
      reference();
      @(negedge clk);
      c5_valid = 1'b0;
      if (resp_valid !== want_decided || load_done !== want_decided || load_wait !== !want_decided) begin
        $error("trial %0d: load decided %b, expected %b", trial, resp_valid, want_decided);
        errors++;
      end else if (want_decided && (resp_fault !== want_fault || resp_data !== want_data || resp_id !== c5_id)) begin
        $error("trial %0d: size %0d va %h signed %b: fault %0d data %h, expected %0d %h", trial, c5_size, c5_va[3:0],
               c5_signed, resp_fault, resp_data, want_fault, want_data);
        errors++;
      end
      if (store_check !== (!c5_illegal && store_count[2] !== 1'b1) || store_pass !== want_store_pass
          || store_drop !== want_store_drop || store_count !== want_store_count) begin
        $error("trial %0d: store pass %b drop %b count %b, expected %b %b %b", trial, store_pass, store_drop,
               store_count, want_store_pass, want_store_drop, want_store_count);
        errors++;
      end
      @(negedge clk);
      if (resp_valid !== 1'b0 || store_check !== 1'b0 || store_count !== 5'd0) begin
        $error("trial %0d: result held for a second cycle", trial);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS lsu_check_align_tb");
    end else begin
      $fatal(1, "FAIL lsu_check_align_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
