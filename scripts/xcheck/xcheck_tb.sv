// ============================================================================
// xcheck_tb.sv  --  four-state reset check of the control outputs
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS  = 0.8333;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS       = 60.0;
  localparam int  CHECK_CYCLES   = 200;

  logic          clk;
  logic          ring_clk;
  logic          rst_n;
  logic          ring_rst_n;

  // Load pipes
  logic          lp0_req_ready;
  logic          lp0_resp_valid;
  logic [7:0]    lp0_resp_id;
  logic [63:0]   lp0_resp_data;
  logic [2:0]    lp0_resp_fault;
  logic          lp1_req_ready;
  logic          lp1_resp_valid;
  logic [7:0]    lp1_resp_id;
  logic [63:0]   lp1_resp_data;
  logic [2:0]    lp1_resp_fault;

  // Store pipe
  logic          sp_req_ready;

  // L2 link
  logic          l2_req_valid;
  logic [2:0]    l2_req_id;
  logic [39:6]   l2_req_addr;
  logic          l2_binv_ready;
  logic          l2_fill_credit;
  logic          l2_wb_valid;
  logic [1:0]    l2_wb_kind;
  logic [39:6]   l2_wb_addr;
  logic          l2_wb_beat;
  logic [255:0]  l2_wb_data;

  // Register ring and scan
  logic          ring_out_valid;
  logic          ring_out_write;
  logic [11:0]   ring_out_addr;
  logic [31:0]   ring_out_data;
  logic [15:0]   scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Every input is idle: valids low, data, addresses and scan held at 0.
  vallenar_lsu dut (
    .lp0_req_valid  (1'b0),
    .lp0_req_id     ('0),
    .lp0_req_va     ('0),
    .lp0_req_pa     ('0),
    .lp0_req_size   ('0),
    .lp0_req_signed (1'b0),
    .lp0_req_ready  (lp0_req_ready),
    .lp0_resp_valid (lp0_resp_valid),
    .lp0_resp_id    (lp0_resp_id),
    .lp0_resp_data  (lp0_resp_data),
    .lp0_resp_fault (lp0_resp_fault),
    .lp1_req_valid  (1'b0),
    .lp1_req_id     ('0),
    .lp1_req_va     ('0),
    .lp1_req_pa     ('0),
    .lp1_req_size   ('0),
    .lp1_req_signed (1'b0),
    .lp1_req_ready  (lp1_req_ready),
    .lp1_resp_valid (lp1_resp_valid),
    .lp1_resp_id    (lp1_resp_id),
    .lp1_resp_data  (lp1_resp_data),
    .lp1_resp_fault (lp1_resp_fault),
    .sp_req_valid   (1'b0),
    .sp_req_op      ('0),
    .sp_req_id      ('0),
    .sp_req_va      ('0),
    .sp_req_pa      ('0),
    .sp_req_size    ('0),
    .sp_req_data    ('0),
    .sp_req_ready   (sp_req_ready),
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_req_valid   (l2_req_valid),
    .l2_req_id      (l2_req_id),
    .l2_req_addr    (l2_req_addr),
    .l2_req_ready   (1'b0),
    .l2_binv_valid  (1'b0),
    .l2_binv_addr   ('0),
    .l2_binv_ready  (l2_binv_ready),
    .l2_fill_valid  (1'b0),
    .l2_fill_id     ('0),
    .l2_fill_beat   (1'b0),
    .l2_fill_error  (1'b0),
    .l2_fill_data   ('0),
    .l2_fill_credit (l2_fill_credit),
    .l2_wb_valid    (l2_wb_valid),
    .l2_wb_kind     (l2_wb_kind),
    .l2_wb_addr     (l2_wb_addr),
    .l2_wb_beat     (l2_wb_beat),
    .l2_wb_data     (l2_wb_data),
    .l2_wb_credit   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2.0) clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against clk.
  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  localparam int OUTPUTS = 15;

  string names [OUTPUTS] = '{
    "lp0_req_ready", "lp0_resp_valid", "lp0_resp_fault",
    "lp1_req_ready", "lp1_resp_valid", "lp1_resp_fault",
    "sp_req_ready",
    "l2_req_valid", "l2_binv_ready", "l2_fill_credit", "l2_wb_valid", "l2_wb_kind",
    "ring_out_valid", "ring_out_write",
    "scan_out"
  };

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown[0]  = $isunknown(lp0_req_ready);
    unknown[1]  = $isunknown(lp0_resp_valid);
    unknown[2]  = $isunknown(lp0_resp_fault);
    unknown[3]  = $isunknown(lp1_req_ready);
    unknown[4]  = $isunknown(lp1_resp_valid);
    unknown[5]  = $isunknown(lp1_resp_fault);
    unknown[6]  = $isunknown(sp_req_ready);
    unknown[7]  = $isunknown(l2_req_valid);
    unknown[8]  = $isunknown(l2_binv_ready);
    unknown[9]  = $isunknown(l2_fill_credit);
    unknown[10] = $isunknown(l2_wb_valid);
    unknown[11] = $isunknown(l2_wb_kind);
    unknown[12] = $isunknown(ring_out_valid);
    unknown[13] = $isunknown(ring_out_write);
    unknown[14] = $isunknown(scan_out);
    return unknown;
  endfunction

  // ==========================================================================
  // Reset and check
  // ==========================================================================
  // Both resets are held for their minimum length with both clocks running.
  // Outputs are sampled on the falling clk edge, half a cycle after the
  // rising edge that updates them.
  int first_cycle [OUTPUTS];
  int count       [OUTPUTS];

  initial begin
    logic [OUTPUTS-1:0] unknown;
    int failures;

    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    foreach (first_cycle[i]) begin
      first_cycle[i] = -1;
      count[i]       = 0;
    end

    #(RESET_NS);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      unknown = unknown_outputs();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (first_cycle[i] < 0) begin
            first_cycle[i] = cycle;
          end
          count[i]++;
        end
      end
    end

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (count[i] > 0) begin
        $display("XCHECK UNKNOWN %s first cycle %0d, %0d of %0d cycles",
                 names[i], first_cycle[i], count[i], CHECK_CYCLES);
        failures++;
      end
    end
    $display("xcheck: lp0/lp1/sp ready %b%b%b after %0d cycles",
             lp0_req_ready, lp1_req_ready, sp_req_ready, CHECK_CYCLES);
    if (failures > 0) begin
      $error("XCHECK FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("XCHECK PASS: %0d control outputs known for %0d cycles after reset",
               OUTPUTS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
