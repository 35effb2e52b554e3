// ============================================================================
// lsu_config_sync_tb.sv  --  ring registers, crossing and resets together
// ============================================================================
`timescale 1ns/1ps

module lsu_config_sync_tb;

  localparam int  COUNTER_WIDTH  = 6;
  localparam int  COUNTER_MAX    = (1 << COUNTER_WIDTH) - 1;
  localparam int  INCREMENT_BITS = 3;
  localparam int  BUS            = 3;
  localparam real CLK_NS        = 0.833;
  localparam int  SWEEP_STEPS   = 72;

  real reset_ns = 60.0;

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CTRL_STAGE  = 8'h04;
  localparam logic [7:0] ADDR_BASE_STAGE  = 8'h08;
  localparam logic [7:0] ADDR_ASID_STAGE  = 8'h0C;
  localparam logic [7:0] ADDR_COMMIT      = 8'h10;
  localparam logic [7:0] ADDR_FLUSH       = 8'h14;
  localparam logic [7:0] ADDR_CTRL        = 8'h18;
  localparam logic [7:0] ADDR_BASE        = 8'h1C;
  localparam logic [7:0] ADDR_ASID        = 8'h20;
  localparam logic [7:0] ADDR_STATUS      = 8'h24;
  localparam logic [7:0] ADDR_FAULT_FIRST = 8'h28;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always begin
    #0.417 clk = 1'b1;
    #0.416 clk = 1'b0;
  end

  initial begin
    #($urandom_range(9999, 0) * 0.001);
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Ring unit under test
  // --------------------------------------------------------------------------
  logic              ring_in_valid = 1'b0;
  logic              ring_in_write = 1'b0;
  logic [11:0]       ring_in_addr  = '0;
  logic [31:0]       ring_in_data  = '0;
  logic              ring_out_valid;
  logic              ring_out_write;
  logic [11:0]       ring_out_addr;
  logic [31:0]       ring_out_data;

  logic                           cfg_ready;
  logic                           cfg_check_enable;
  logic [39:12]                   cfg_shadow_base;
  logic [15:0]                    cfg_asid;
  logic                           cfg_change_request;
  logic                           cfg_change_invalidate_meta;
  logic                           cfg_change_invalidate_data;
  logic                           cfg_change_apply = 1'b0;
  logic [4:0][INCREMENT_BITS-1:0] fault_count_inc = '0;

  logic              clk_core_reset;
  logic              clk_ring_reset;
  logic              clk_any_reset;
  logic              ring_clk_core_reset;
  logic              ring_clk_ring_reset;
  logic              ring_clk_any_reset;

  logic              staged_check_enable;
  logic [39:12]      staged_shadow_base;
  logic [15:0]       staged_asid;
  logic              commit_request;
  logic              flush_request;
  logic              flush_data;
  logic [4:0]        fault_clear;
  logic              active_check_enable;
  logic [39:12]      active_shadow_base;
  logic [15:0]       active_asid;
  logic              configured;
  logic              commit_busy;
  logic              flush_busy;
  logic [4:0][31:0]  fault_count;

  lsu_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .core_reset (clk_core_reset),
    .ring_reset (clk_ring_reset),
    .any_reset  (clk_any_reset)
  );

  lsu_reset_sync u_reset_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .core_reset (ring_clk_core_reset),
    .ring_reset (ring_clk_ring_reset),
    .any_reset  (ring_clk_any_reset)
  );

  lsu_ring_node u_ring (
    .ring_clk            (ring_clk),
    .reset               (ring_clk_ring_reset),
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
    .flush_request       (flush_request),
    .flush_data          (flush_data),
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
    .COUNTER_WIDTH  (COUNTER_WIDTH),
    .INCREMENT_BITS (INCREMENT_BITS)
  ) u_cfg (
    .clk                        (clk),
    .clk_core_reset             (clk_core_reset),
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
    .ring_clk_core_reset        (ring_clk_core_reset),
    .ring_clk_ring_reset        (ring_clk_ring_reset),
    .staged_check_enable        (staged_check_enable),
    .staged_shadow_base         (staged_shadow_base),
    .staged_asid                (staged_asid),
    .commit_request             (commit_request),
    .flush_request              (flush_request),
    .flush_data                 (flush_data),
    .fault_clear                (fault_clear),
    .active_check_enable        (active_check_enable),
    .active_shadow_base         (active_shadow_base),
    .active_asid                (active_asid),
    .configured                 (configured),
    .commit_busy                (commit_busy),
    .flush_busy                 (flush_busy),
    .fault_count                (fault_count)
  );

  // --------------------------------------------------------------------------
  // Error count and watchdog
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  initial begin
    #2_000_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Core model: answers each change request after a delay
  // --------------------------------------------------------------------------
  int  apply_delay_min = 1;
  int  apply_delay_max = 24;
  int  apply_countdown = 0;
  int  applies         = 0;
  bit  applied_meta;
  bit  applied_data;
  bit  started         = 1'b0;
  bit  not_configured  = 1'b1;
  logic         previous_check_enable;
  logic [39:12] previous_shadow_base;
  logic [15:0]  previous_asid;
  bit           previous_apply = 1'b0;

  always @(posedge clk) begin
    cfg_change_apply <= 1'b0;
    if (!cfg_change_request || cfg_change_apply) begin
      apply_countdown <= $urandom_range(apply_delay_max, apply_delay_min);
    end else if (apply_countdown == 0) begin
      cfg_change_apply <= 1'b1;
    end else begin
      apply_countdown <= apply_countdown - 1;
    end
  end

  // Applies since the core side last left reset, with the flags they carried.
  always @(posedge clk) begin
    if (clk_any_reset) begin
      started        <= $time > 10;
      applies        <= 0;
      not_configured <= 1'b1;
    end else if (cfg_change_apply && cfg_change_request) begin
      applies        <= applies + 1;
      applied_meta   <= cfg_change_invalidate_meta;
      applied_data   <= cfg_change_invalidate_data;
      not_configured <= 1'b0;
    end
  end

  // cfg_ready falls with every reset and rises only on an apply.
  always @(posedge clk) begin
    if (started && (cfg_ready !== !not_configured)) begin
      fail($sformatf("cfg_ready %b, expected %b", cfg_ready, !not_configured));
    end
  end

  // The active configuration changes only on an apply or a core reset.
  always @(posedge clk) begin
    previous_apply        <= cfg_change_apply && cfg_change_request && !clk_any_reset;
    previous_check_enable <= cfg_check_enable;
    previous_shadow_base  <= cfg_shadow_base;
    previous_asid         <= cfg_asid;
    if (started && !previous_apply && !clk_core_reset
        && ({cfg_check_enable, cfg_shadow_base, cfg_asid}
            !== {previous_check_enable, previous_shadow_base, previous_asid})) begin
      fail($sformatf("active configuration changed without an apply: %b %h %h was %b %h %h, core %b ring %b",
                     cfg_check_enable, cfg_shadow_base, cfg_asid, previous_check_enable,
                     previous_shadow_base, previous_asid, clk_core_reset, clk_ring_reset));
    end
  end

  // No packet leaves the node after a ring cycle in ring reset.
  logic ring_reset_previous = 1'b1;

  always @(posedge ring_clk) begin
    ring_reset_previous <= ring_clk_ring_reset;
    if (started && ring_reset_previous && ring_out_valid) begin
      fail("packet forwarded during ring reset");
    end
  end

  // --------------------------------------------------------------------------
  // Fault traffic and its expected counts
  // --------------------------------------------------------------------------
  bit       traffic = 1'b0;
  int       model_count [5];

  // FAULT_BUS alone takes several counts in a cycle. One draw a cycle serves
  // all five, so that each seed gives the same stream as with single counts.
  logic [31:0] traffic_draw;

  always @(posedge clk) begin
    if (traffic) begin
      traffic_draw = $urandom();
      for (int i = 0; i < 5; i++) begin
        fault_count_inc[i] <= INCREMENT_BITS'(traffic_draw[i]);
      end
      fault_count_inc[BUS] <= traffic_draw[8 +: INCREMENT_BITS];
    end else begin
      fault_count_inc <= '0;
    end
  end

  // A clear lands in the core cycle after the ring's acknowledge is seen, and
  // an event in that cycle still counts. Each clear written lands once.
  int clears_written [5];
  int clears_landed [5];

  always @(posedge ring_clk) begin
    for (int i = 0; i < 5; i++) begin
      if (ring_clk_any_reset) begin
        clears_written[i] <= 0;
      end else if (fault_clear[i]) begin
        clears_written[i] <= clears_written[i] + 1;
      end
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (clk_any_reset) begin
        clears_landed[i] <= 0;
      end else if (u_cfg.clearing && u_cfg.clear_taken[i]) begin
        clears_landed[i] <= clears_landed[i] + 1;
      end
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (clk_core_reset) begin
        model_count[i] <= 0;
      end else if (u_cfg.clearing && u_cfg.clear_taken[i]) begin
        model_count[i] <= int'(fault_count_inc[i]);
      end else if (model_count[i] + int'(fault_count_inc[i]) < COUNTER_MAX) begin
        model_count[i] <= model_count[i] + int'(fault_count_inc[i]);
      end else begin
        model_count[i] <= COUNTER_MAX;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------
  task automatic ring_packet(input bit write, input logic [3:0] hop, input logic [7:0] offset,
                             input logic [31:0] data, output logic [31:0] result);
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_addr  = {hop, offset};
    ring_in_data  = data;
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    result        = ring_out_data;
    if (ring_out_valid !== 1'b1 || ring_out_write !== write
        || ring_out_addr !== {hop - 4'd1, offset}) begin
      fail($sformatf("packet %h not forwarded as expected: valid %b write %b addr %h",
                     {hop, offset}, ring_out_valid, ring_out_write, ring_out_addr));
    end
    if ((write || hop != 4'd0) && ring_out_data !== data) begin
      fail($sformatf("packet %h data changed to %h", {hop, offset}, ring_out_data));
    end
  endtask

  task automatic ring_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] result;
    ring_packet(1'b1, 4'd0, offset, data, result);
  endtask

  task automatic ring_expect(input logic [7:0] offset, input logic [31:0] expected,
                             input string what);
    logic [31:0] result;
    ring_packet(1'b0, 4'd0, offset, 32'hDEAD_BEEF, result);
    if (result !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", what, result, offset, expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  task automatic wait_applies(input int count, input string what);
    for (int t = 0; t < 2000 && applies < count; t++) begin
      @(posedge clk);
    end
    if (applies < count) begin
      fail($sformatf("%s: %0d applies, expected %0d", what, applies, count));
    end
  endtask

  task automatic expect_active(input logic check_enable, input logic [39:12] base,
                               input logic [15:0] asid, input string what);
    if ({cfg_check_enable, cfg_shadow_base, cfg_asid} !== {check_enable, base, asid}) begin
      fail($sformatf("%s: core side %b %h %h, expected %b %h %h", what, cfg_check_enable,
                     cfg_shadow_base, cfg_asid, check_enable, base, asid));
    end
    ring_expect(ADDR_CTRL, {31'd0, check_enable}, what);
    ring_expect(ADDR_BASE, {4'd0, base}, what);
    ring_expect(ADDR_ASID, {16'd0, asid}, what);
  endtask

  task automatic count_burst(input int amounts[]);
    foreach (amounts[n]) begin
      @(posedge clk);
      #0.1;
      fault_count_inc[BUS] = INCREMENT_BITS'(amounts[n]);
    end
    @(posedge clk);
    #0.1;
    fault_count_inc = '0;
  endtask

  task automatic expect_counts(input string what);
    #150;
    for (int i = 0; i < 5; i++) begin
      if (clears_landed[i] != clears_written[i]) begin
        fail($sformatf("%s: counter %0d cleared %0d times for %0d writes", what, i,
                       clears_landed[i], clears_written[i]));
      end
      ring_expect(ADDR_FAULT_FIRST + 8'(4 * i), model_count[i], what);
    end
  endtask

  task automatic stage(input logic check_enable, input logic [39:12] base,
                       input logic [15:0] asid);
    ring_write(ADDR_CTRL_STAGE, {31'd0, check_enable});
    ring_write(ADDR_BASE_STAGE, {4'd0, base});
    ring_write(ADDR_ASID_STAGE, {16'd0, asid});
  endtask

  // One apply after the reset, carrying the reset's invalidate flag, and no
  // other request after it.
  task automatic expect_reset_apply(input bit ring_involved, input logic check_enable,
                                    input logic [39:12] base, input logic [15:0] asid,
                                    input string what);
    wait (ring_clk_any_reset == 1'b0);
    ring_expect(ADDR_STATUS, 32'd0, {what, ", status while the copy crosses"});
    wait_applies(1, what);
    traffic = 1'b0;
    #400;
    if (applies != 1) begin
      fail($sformatf("%s: %0d applies after the reset", what, applies));
    end
    if (applied_meta !== ring_involved || applied_data !== 1'b0) begin
      fail($sformatf("%s: apply invalidate meta %b data %b", what, applied_meta, applied_data));
    end
    if (cfg_change_request !== 1'b0 || cfg_ready !== 1'b1) begin
      fail($sformatf("%s: request %b ready %b", what, cfg_change_request, cfg_ready));
    end
    ring_expect(ADDR_STATUS, 32'd1, what);
    expect_active(check_enable, base, asid, what);
    expect_counts(what);
  endtask

  task automatic pulse_reset(input bit core, input bit ring, input real length);
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(length);
    if (core) rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  logic         check_enable;
  logic [39:12] base;
  logic [15:0]  asid;
  logic         keep_check_enable;
  logic [39:12] keep_base;
  logic [15:0]  keep_asid;
  logic [31:0]  result;
  string        name;

  initial begin
    // Power-on: both resets at the minimum length from a random state
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    expect_reset_apply(1'b1, 1'b1, '0, '0, "power-on");
    ring_expect(ADDR_ID, 32'h4C53_5501, "ID");

    // Staging changes nothing until the commit
    apply_delay_min = 30;
    apply_delay_max = 30;
    stage(1'b0, 28'hABC_DEF1, 16'h1234);
    ring_expect(ADDR_CTRL_STAGE, 32'd0, "staged CTRL");
    ring_expect(ADDR_BASE_STAGE, 32'h0ABC_DEF1, "staged BASE");
    ring_expect(ADDR_ASID_STAGE, 32'h0000_1234, "staged ASID");
    expect_active(1'b1, '0, '0, "before commit");

    // Commit: busy until the core applies
    ring_write(ADDR_COMMIT, 32'd1);
    ring_expect(ADDR_COMMIT, 32'd1, "commit busy");
    ring_expect(ADDR_STATUS, 32'd3, "status commit busy");
    wait_applies(2, "commit");
    if (applied_meta !== 1'b0 || applied_data !== 1'b0) begin
      fail("commit asked for an invalidate");
    end
    #100;
    ring_expect(ADDR_COMMIT, 32'd0, "commit done");
    expect_active(1'b0, 28'hABC_DEF1, 16'h1234, "after commit");

    // Flush of the metadata cache and of both caches
    ring_write(ADDR_FLUSH, 32'd3);
    ring_expect(ADDR_FLUSH, 32'd1, "flush busy");
    ring_expect(ADDR_STATUS, 32'd5, "status flush busy");
    wait_applies(3, "flush both");
    if (applied_meta !== 1'b1 || applied_data !== 1'b1) begin
      fail("flush of both caches lost a flag");
    end
    #100;
    ring_expect(ADDR_FLUSH, 32'd0, "flush done");
    ring_write(ADDR_FLUSH, 32'd1);
    wait_applies(4, "flush metadata");
    if (applied_meta !== 1'b1 || applied_data !== 1'b0) begin
      fail("metadata flush flags");
    end

    // A flush applies the values staged before it
    ring_write(ADDR_BASE_STAGE, 32'h0000_0042);
    ring_write(ADDR_FLUSH, 32'd1);
    wait_applies(5, "flush with staged change");
    #100;
    expect_active(1'b0, 28'h000_0042, 16'h1234, "after flush");

    // Writes without bit 0 and writes to read-only registers do nothing
    ring_write(ADDR_FLUSH, 32'd2);
    ring_write(ADDR_COMMIT, 32'd0);
    ring_write(ADDR_CTRL, 32'd1);
    ring_write(ADDR_STATUS, 32'd0);
    #300;
    if (applies != 5 || cfg_change_request !== 1'b0) begin
      fail("write without bit 0 started a change");
    end
    expect_active(1'b0, 28'h000_0042, 16'h1234, "after ignored writes");

    // A commit while another is in flight is ignored
    stage(1'b1, 28'h000_0042, 16'h0042);
    ring_write(ADDR_COMMIT, 32'd1);
    ring_write(ADDR_ASID_STAGE, 32'h0000_0043);
    ring_write(ADDR_COMMIT, 32'd1);
    wait_applies(6, "two commits");
    #300;
    if (applies != 6) begin
      fail($sformatf("two commits: %0d applies, expected 6", applies));
    end
    ring_expect(ADDR_STATUS, 32'd1, "status after two commits");
    expect_active(1'b1, 28'h000_0042, 16'h0042, "after two commits");
    ring_expect(ADDR_ASID_STAGE, 32'h0000_0043, "staged ASID after an ignored commit");
    ring_write(ADDR_COMMIT, 32'd1);
    wait_applies(7, "commit after an ignored one");
    #100;
    expect_active(1'b1, 28'h000_0042, 16'h0043, "commit after an ignored one");

    // Counting, clearing and saturation
    apply_delay_min = 1;
    apply_delay_max = 24;
    traffic = 1'b1;
    #300;
    traffic = 1'b0;
    expect_counts("counting");
    ring_write(ADDR_FAULT_FIRST + 8'h04, 32'd0);
    for (int i = 0; i < 10; i++) begin
      ring_expect(ADDR_FAULT_FIRST + 8'h04, 32'd0, "cleared counter while the clear crosses");
    end
    expect_counts("after clear");
    for (int i = 0; i < 12; i++) begin
      traffic = 1'b1;
      #($urandom_range(60000, 0) * 0.001);
      ring_write(ADDR_FAULT_FIRST + 8'(4 * $urandom_range(4, 0)), 32'd0);
    end
    traffic = 1'b0;
    expect_counts("clears during traffic");
    traffic = 1'b1;
    #400;
    traffic = 1'b0;
    expect_counts("saturation");
    if (model_count[0] != COUNTER_MAX || model_count[2] != COUNTER_MAX || model_count[BUS] != COUNTER_MAX) begin
      fail("saturation run too short");
    end

    // Several counts a cycle: carries out of the low bits, then a sum past
    // the top that must saturate
    ring_write(ADDR_FAULT_FIRST + 8'(4 * BUS), 32'd0);
    expect_counts("bus counter cleared");
    count_burst('{7, 7, 1, 7, 6, 3, 7});
    expect_counts("several counts a cycle");
    if (model_count[BUS] != 38) begin
      fail($sformatf("burst of 38 counts gave %0d in the model", model_count[BUS]));
    end
    count_burst('{7, 7, 7, 6});
    expect_counts("saturation on the carry of a sum");
    if (model_count[BUS] != COUNTER_MAX) begin
      fail("burst past the top did not saturate the model");
    end

    // A fault counted in the first core cycle after a core reset
    fork
      pulse_reset(1'b1, 1'b0, reset_ns);
      begin
        @(negedge clk_any_reset);
        #0.1;
        fault_count_inc[2] = 1;
        @(posedge clk);
        #0.1;
        fault_count_inc = '0;
      end
    join
    expect_reset_apply(1'b0, 1'b1, 28'h000_0042, 16'h0043, "count after core reset");
    if (model_count[2] != 1) begin
      fail("first-cycle fault not in the model");
    end

    // A packet in the first ring cycle after a ring reset
    fork
      pulse_reset(1'b0, 1'b1, reset_ns);
      begin
        @(negedge ring_clk_ring_reset);
        #0.1;
        ring_in_valid = 1'b1;
        ring_in_write = 1'b0;
        ring_in_addr  = {4'd0, ADDR_ID};
        ring_in_data  = '0;
        @(posedge ring_clk);
        #0.1;
        ring_in_valid = 1'b0;
        if (ring_out_valid !== 1'b1 || ring_out_data !== 32'h4C53_5501) begin
          fail("first packet after ring reset not served");
        end
      end
    join
    expect_reset_apply(1'b1, 1'b1, '0, '0, "packet after ring reset");

    // A commit in the first ring cycle after a core reset is ignored, since
    // the copy of the staged values has not landed yet
    stage(1'b0, 28'h123_4567, 16'hBEEF);
    fork
      pulse_reset(1'b1, 1'b0, reset_ns);
      begin
        @(negedge ring_clk_any_reset);
        #0.1;
        ring_in_valid = 1'b1;
        ring_in_write = 1'b1;
        ring_in_addr  = {4'd0, ADDR_COMMIT};
        ring_in_data  = 32'd1;
        @(posedge ring_clk);
        #0.1;
        ring_in_valid = 1'b0;
        #1;
        ring_expect(ADDR_COMMIT, 32'd0, "commit in first cycle after reset");
      end
    join
    wait_applies(1, "commit in first cycle after reset");
    #400;
    if (applies != 1) begin
      fail($sformatf("commit after core reset: %0d applies", applies));
    end
    ring_expect(ADDR_STATUS, 32'd1, "status after reset and commit");
    expect_active(1'b0, 28'h123_4567, 16'hBEEF, "commit after core reset");

    // A reset in each core cycle of a commit transfer, for each reset kind
    apply_delay_min = 4;
    apply_delay_max = 4;
    keep_check_enable = 1'b0;
    keep_base         = 28'h123_4567;
    keep_asid         = 16'hBEEF;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        check_enable = 1'($urandom());
        base         = 28'($urandom());
        asid         = 16'($urandom());
        if (kind == 0) begin
          stage(check_enable, base, asid);
        end else begin
          stage(keep_check_enable, keep_base, keep_asid);
        end
        traffic = 1'b1;
        ring_write(ADDR_COMMIT, 32'd1);
        #(step * CLK_NS + $urandom_range(832, 0) * 0.001);
        name = $sformatf("reset kind %0d at %0d core cycles into a commit", kind, step);
        case (kind)
          0: begin
            pulse_reset(1'b1, 1'b0, reset_ns);
            expect_reset_apply(1'b0, check_enable, base, asid, name);
          end
          1: begin
            pulse_reset(1'b0, 1'b1, reset_ns);
            expect_reset_apply(1'b1, 1'b1, '0, '0, name);
          end
          default: begin
            pulse_reset(1'b1, 1'b1, reset_ns);
            expect_reset_apply(1'b1, 1'b1, '0, '0, name);
          end
        endcase
      end
    end

    // Resets of both kinds overlapping, each at the minimum length
    for (int step = 0; step < 20; step++) begin
      stage(1'b0, 28'($urandom()), 16'($urandom()));
      traffic = 1'b1;
      ring_write(ADDR_FLUSH, 32'd3);
      #($urandom_range(40000, 0) * 0.001);
      fork
        pulse_reset(1'b1, 1'b0, reset_ns);
        begin
          #($urandom_range(59000, 1000) * 0.001);
          pulse_reset(1'b0, 1'b1, reset_ns);
        end
      join
      expect_reset_apply(1'b1, 1'b1, '0, '0, "overlapping resets");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
