// ============================================================================
// lsu_hit_path_tb.sv  --  hit path of the whole block with queue doubles
// ============================================================================
module lsu_hit_path_tb;
  import lsu_pkg::*;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [1:0]   req_valid;
  logic [1:0][7:0]  req_id;
  logic [1:0][47:0] req_va;
  logic [1:0][39:0] req_pa;
  logic [1:0][1:0]  req_size;
  logic [1:0]   req_signed;
  logic [1:0]   req_ready;
  logic [1:0]   resp_valid;
  logic [1:0][7:0]  resp_id;
  logic [1:0][63:0] resp_data;
  logic [1:0][2:0]  resp_fault;
  logic         sp_valid;
  logic [1:0]   sp_op;
  logic [47:0]  sp_va;
  logic [39:0]  sp_pa;
  logic [1:0]   sp_size;
  logic         sp_ready;
  int           errors = 0;

  always #5 clk = ~clk;
  always #61 ring_clk = ~ring_clk;

  vallenar_lsu dut (
    .lp0_req_valid  (req_valid[0]),
    .lp0_req_id     (req_id[0]),
    .lp0_req_va     (req_va[0]),
    .lp0_req_pa     (req_pa[0]),
    .lp0_req_size   (req_size[0]),
    .lp0_req_signed (req_signed[0]),
    .lp0_req_ready  (req_ready[0]),
    .lp0_resp_valid (resp_valid[0]),
    .lp0_resp_id    (resp_id[0]),
    .lp0_resp_data  (resp_data[0]),
    .lp0_resp_fault (resp_fault[0]),
    .lp1_req_valid  (req_valid[1]),
    .lp1_req_id     (req_id[1]),
    .lp1_req_va     (req_va[1]),
    .lp1_req_pa     (req_pa[1]),
    .lp1_req_size   (req_size[1]),
    .lp1_req_signed (req_signed[1]),
    .lp1_req_ready  (req_ready[1]),
    .lp1_resp_valid (resp_valid[1]),
    .lp1_resp_id    (resp_id[1]),
    .lp1_resp_data  (resp_data[1]),
    .lp1_resp_fault (resp_fault[1]),
    .sp_req_valid   (sp_valid),
    .sp_req_op      (sp_op),
    .sp_req_id      (8'd0),
    .sp_req_va      (sp_va),
    .sp_req_pa      (sp_pa),
    .sp_req_size    (sp_size),
    .sp_req_data    (64'd0),
    .sp_req_ready   (sp_ready),
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_req_valid   (),
    .l2_req_id      (),
    .l2_req_addr    (),
    .l2_req_ready   (1'b0),
    .l2_binv_valid  (1'b0),
    .l2_binv_addr   (34'd0),
    .l2_binv_ready  (),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     (3'd0),
    .l2_fill_beat   (1'b0),
    .l2_fill_error  (1'b0),
    .l2_fill_data   (256'd0),
    .l2_fill_credit (),
    .l2_wb_valid    (),
    .l2_wb_kind     (),
    .l2_wb_addr     (),
    .l2_wb_beat     (),
    .l2_wb_data     (),
    .l2_wb_credit   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_addr   (12'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // ==========================================================================
  // Installed lines
  // ==========================================================================
  // Sixteen data lines in four sets and their metadata lines, and two more
  // data lines whose metadata lines arrive late, so that their loads wait
  // with a captured word. A page keeps va[11:0] equal to pa[11:0], and
  // va[15:12] numbers the line so that the first sixteen metadata lines have
  // sets of their own.
  localparam int LINES      = 18;
  localparam int EARLY      = 16;
  localparam int HIT_CYCLES = 6;

  logic [39:6]  line_pa   [LINES];
  logic [511:0] line_data [LINES];
  logic [511:0] line_meta [LINES];
  logic [43:10] meta_line [LINES];

  function automatic logic [43:0] va_of(int line, int offset);
    return {4'h3, line_pa[line][39:16] ^ 24'h5a_5a5a, 4'(line), line_pa[line][11:6], 6'(offset)};
  endfunction

  // ==========================================================================
  // Expected results
  // ==========================================================================
  typedef struct {
    logic        live;
    int          accepted;
    logic [63:0] data;
    logic [2:0]  fault;
  } expect_t;

  expect_t expected [2][256];
  int      responses = 0;
  int      late      = 0;
  int      accepted  = 0;
  int      cycle     = 0;
  logic    measure   = 1'b0;

  function automatic void predict(int pipe, int id, int line, int offset, int size, logic signed_load);
    logic [43:0] va;
    int          bytes;
    logic [63:0] value;
    logic [7:0]  meta;
    bytes = 1 << size;
    va    = va_of(line, offset);
    meta  = line_meta[line][8 * va[9:4] +: 8];
    value = '0;
    for (int index = 0; index < bytes && offset + index < 64; index++) begin
      value[8 * index +: 8] = line_data[line][8 * (offset + index) +: 8];
    end
    if (signed_load && value[8 * bytes - 1]) begin
      for (int bit_index = 8 * bytes; bit_index < 64; bit_index++) value[bit_index] = 1'b1;
    end
    expected[pipe][id].live     = 1'b1;
    expected[pipe][id].accepted = cycle + 1;
    if ((offset % 8) + bytes > 8) expected[pipe][id].fault = 3'd3;
    else if (!meta[7]) expected[pipe][id].fault = 3'd1;
    else if ((va[3:0] + bytes) > meta[4:0]) expected[pipe][id].fault = 3'd2;
    else expected[pipe][id].fault = 3'd0;
    expected[pipe][id].data = (expected[pipe][id].fault == 3'd0) ? value : 64'd0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (resp_valid[pipe]) begin
        expect_t entry;
        entry = expected[pipe][resp_id[pipe]];
        responses++;
        if (!entry.live) begin
          $error("pipe %0d: response for id %0d that is not outstanding", pipe, resp_id[pipe]);
          errors++;
        end else if (resp_data[pipe] !== entry.data || resp_fault[pipe] !== entry.fault) begin
          $error("pipe %0d id %0d: data %h fault %0d, expected %h %0d", pipe, resp_id[pipe], resp_data[pipe],
                 resp_fault[pipe], entry.data, entry.fault);
          errors++;
        end
        if (cycle - entry.accepted != HIT_CYCLES) begin
          late++;
          if (measure) begin
            $error("pipe %0d id %0d: latency %0d in conflict-free traffic", pipe, resp_id[pipe], cycle - entry.accepted);
            errors++;
          end
        end
        expected[pipe][resp_id[pipe]].live = 1'b0;
      end
    end
  end


  // ==========================================================================
  // Traffic
  // ==========================================================================
  int next_id [2] = '{0, 0};
  int stores      = 0;

  // One cycle of loads; with conflict_free, lp1 keeps off lp0's banks or
  // shares its rows.
  task automatic drive_loads(logic conflict_free);
    int line0;
    @(negedge clk);
    for (int pipe = 0; pipe < 2; pipe++) begin
      int line;
      int offset;
      int size;
      logic signed_load;
      req_valid[pipe] = 1'b0;
      if (!req_ready[pipe] || expected[pipe][next_id[pipe]].live) continue;
      line        = $urandom_range(conflict_free ? EARLY - 1 : LINES - 1);
      size        = $urandom_range(3);
      offset      = ($urandom_range(5) == 0) ? $urandom_range(63) : ($urandom_range(63) & ~((1 << size) - 1));
      signed_load = 1'($urandom);
      if (pipe == 0) line0 = line;
      // The metadata bank va[9:7] follows the set here, so a second line of
      // lp0's metadata bank is replaced by lp0's own line, which shares both
      // rows; otherwise the data bank is moved off lp0's.
      if (conflict_free && pipe == 1) begin
        if (va_of(line, 0)[9:7] == va_of(line0, 0)[9:7]) begin
          line = line0;
        end else begin
          offset = (((req_pa[0][5:3] + 1) % 8) * 8) | (offset % 8 & ~((1 << size) - 1));
        end
      end
      req_valid[pipe]  = 1'b1;
      req_id[pipe]     = 8'(next_id[pipe]);
      req_va[pipe]     = {4'h0, va_of(line, offset)};
      req_pa[pipe]     = {line_pa[line], 6'(offset)};
      req_size[pipe]   = 2'(size);
      req_signed[pipe] = signed_load;
      predict(pipe, next_id[pipe], line, offset, size, signed_load);
      next_id[pipe] = (next_id[pipe] + 1) % 256;
      accepted++;
    end

    // A store to lp0's line shares lp0's metadata row
    sp_valid = 1'b0;
    if (conflict_free && sp_ready && req_valid[0]) begin
      sp_valid = 1'b1;
      sp_op    = 2'd0;
      sp_size  = 2'd0;
      sp_va    = {4'h0, va_of(line0, $urandom_range(63))};
      sp_pa    = {line_pa[line0], sp_va[5:0]};
      stores++;
    end
  endtask

  initial begin
    logic [511:0] readback;
    int           used_way [64];
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    req_valid  = '0;
    sp_valid   = 1'b0;
    sp_op      = '0;
    sp_va      = '0;
    sp_pa      = '0;
    sp_size    = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int id = 0; id < 256; id++) expected[pipe][id].live = 1'b0;
    end
    repeat (20) @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    // Lines in sets 3, 9, 40 and 63, four ways each
    for (int set = 0; set < 64; set++) used_way[set] = 0;
    for (int line = 0; line < LINES; line++) begin
      int set;
      set = (line % 4 == 0) ? 3 : (line % 4 == 1) ? 9 : (line % 4 == 2) ? 40 : 63;
      line_pa[line] = {28'($urandom), 6'(set)};
      for (int word = 0; word < 16; word++) line_data[line][32 * word +: 32] = $urandom;
      for (int granule = 0; granule < 64; granule++) begin
        line_meta[line][8 * granule +: 8] = ($urandom_range(7) == 0) ? 8'h10 : {1'b1, 2'($urandom), 5'($urandom_range(16, 4))};
      end
      meta_line[line] = va_of(line, 0)[43:10];
    end

    wait (req_ready[0] && req_ready[1] && sp_ready);
    $display("pipes ready at cycle %0d", cycle);
    for (int line = 0; line < LINES; line++) begin
      int set;
      set = int'(line_pa[line][11:6]);
      if (line < EARLY) begin
        dut.u_mb.install_data_line(line_pa[line], 2 * used_way[set] + 1, line_data[line]);
        dut.u_mb.install_meta_line(meta_line[line], line % META_WAYS, line_meta[line]);
        used_way[set]++;
      end else begin
        dut.u_mb.install_data_line(line_pa[line], 0, line_data[line]);
      end
    end

    // Line read back through the banks and the return crossbar
    dut.u_mb.read_line(1'b0, int'(line_pa[5][11:6]), 3, readback);
    if (readback !== line_data[5]) begin
      $error("line read: %h, expected %h", readback, line_data[5]);
      errors++;
    end
    dut.u_mb.read_line(1'b1, int'(meta_line[6][15:10]), 6 % META_WAYS, readback);
    if (readback !== line_meta[6]) begin
      $error("metadata line read: %h, expected %h", readback, line_meta[6]);
      errors++;
    end

    // Random traffic with conflicts and replays; the late metadata lines
    // are installed while loads wait for them.
    for (int step = 0; step < 3000; step++) begin
      drive_loads(1'b0);
      if (step == 1000) begin
        @(negedge clk);
        req_valid = '0;
        for (int line = EARLY; line < LINES; line++) begin
          dut.u_mb.install_meta_line(meta_line[line], META_WAYS - 1, line_meta[line]);
        end
      end
    end
    @(negedge clk);
    req_valid = '0;
    repeat (40) @(negedge clk);
    if (dut.u_mb.captured_replays == 0) begin
      $error("no load was replayed with a captured word");
      errors++;
    end

    // Conflict-free traffic: every load completes in exactly six cycles
    measure = 1'b1;
    begin
      // Each step presents one cycle of requests.
      int steps;
      int start_accepted;
      steps          = 2000;
      start_accepted = accepted;
      for (int step = 0; step < steps; step++) drive_loads(1'b1);
      @(negedge clk);
      req_valid = '0;
      sp_valid  = 1'b0;
      $display("conflict-free accesses per cycle %0.2f", real'(accepted - start_accepted + stores) / real'(steps));
      if (accepted - start_accepted + stores != 3 * steps) begin
        $error("conflict-free traffic: %0d accesses in %0d cycles", accepted - start_accepted + stores, steps);
        errors++;
      end
    end
    repeat (20) @(negedge clk);

    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int id = 0; id < 256; id++) begin
        if (expected[pipe][id].live) begin
          $error("pipe %0d id %0d never returned", pipe, id);
          errors++;
        end
      end
    end
    $display("accepted %0d responses %0d replayed %0d waits %0d captured replays %0d", accepted, responses, late, dut.u_mb.waits,
             dut.u_mb.captured_replays);
    repeat (10) @(negedge clk);
    if (dut.u_sq.allocations != stores || dut.u_sq.checks != stores || dut.u_sq.retries != 0) begin
      $error("stores %0d: allocated %0d checked %0d retried %0d", stores, dut.u_sq.allocations, dut.u_sq.checks, dut.u_sq.retries);
      errors++;
    end
    if (responses != accepted) begin
      $error("responses %0d for %0d loads", responses, accepted);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lsu_hit_path_tb");
    end else begin
      $fatal(1, "FAIL lsu_hit_path_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "FAIL lsu_hit_path_tb: watchdog");
  end

endmodule
