// ============================================================================
// lsu_reset_sync_tb.sv  --  reset synchronizer latency and domain overlap
// ============================================================================
`timescale 1ns/1ps

module lsu_reset_sync_tb;

  localparam real CLK_NS  = 0.833;
  localparam real RING_NS = 10.0;
  localparam int  PULSES  = 300;

  real reset_ns = 60.0;

  // --------------------------------------------------------------------------
  // Clocks, raw resets and the two synchronizers
  // --------------------------------------------------------------------------
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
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

  logic clk_core_reset;
  logic clk_ring_reset;
  logic clk_any_reset;
  logic ring_clk_core_reset;
  logic ring_clk_ring_reset;
  logic ring_clk_any_reset;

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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // --------------------------------------------------------------------------
  // Latency of each output against its raw reset
  // --------------------------------------------------------------------------
  // An output is asserted from three destination edges after its raw reset
  // falls until two edges after it rises, and released from four edges on.
  real core_fall = -1000.0;
  real core_rise = -1000.0;
  real ring_fall = -1000.0;
  real ring_rise = -1000.0;
  bit  checking  = 1'b0;

  always @(negedge rst_n) core_fall = $realtime;
  always @(posedge rst_n) core_rise = $realtime;
  always @(negedge ring_rst_n) ring_fall = $realtime;
  always @(posedge ring_rst_n) ring_rise = $realtime;

  function automatic int expected_level(input real period, input real fall, input real rise,
                                        input logic raw_n);
    real now = $realtime;
    if (!raw_n && now > fall + 4.0 * period + 0.002) return 1;
    if (raw_n && now < rise + 2.0 * period - 0.002 && now > fall + 4.0 * period + 0.002) return 1;
    if (raw_n && now > rise + 4.0 * period + 0.002) return 0;
    return -1;
  endfunction

  task automatic check_output(input string name, input logic value, input int expected);
    if (checking && expected >= 0 && value !== 1'(expected)) begin
      fail($sformatf("%s is %b, expected %0d", name, value, expected));
    end
  endtask

  always @(posedge clk) begin
    check_output("clk core_reset", clk_core_reset,
                 expected_level(CLK_NS, core_fall, core_rise, rst_n));
    check_output("clk ring_reset", clk_ring_reset,
                 expected_level(CLK_NS, ring_fall, ring_rise, ring_rst_n));
    if (checking && clk_any_reset !== (clk_core_reset | clk_ring_reset)) begin
      fail("clk any_reset");
    end
  end

  always @(posedge ring_clk) begin
    check_output("ring_clk core_reset", ring_clk_core_reset,
                 expected_level(RING_NS, core_fall, core_rise, rst_n));
    check_output("ring_clk ring_reset", ring_clk_ring_reset,
                 expected_level(RING_NS, ring_fall, ring_rise, ring_rst_n));
    if (checking && ring_clk_any_reset !== (ring_clk_core_reset | ring_clk_ring_reset)) begin
      fail("ring_clk any_reset");
    end
  end

  // --------------------------------------------------------------------------
  // Overlap of the two domains' reset windows
  // --------------------------------------------------------------------------
  // A handshake is cleared only if each side is reset before the other side's
  // synchronizer first samples it after its own reset.
  real clk_first_reset_edge;
  real clk_first_run_edge;
  real ring_first_reset_edge;
  real ring_first_run_edge;
  bit  clk_in_reset  = 1'b0;
  bit  ring_in_reset = 1'b0;

  always @(posedge clk) begin
    if (clk_any_reset && !clk_in_reset) begin
      clk_first_reset_edge = $realtime;
    end
    if (!clk_any_reset && clk_in_reset) begin
      clk_first_run_edge = $realtime;
    end
    clk_in_reset = clk_any_reset;
  end

  always @(posedge ring_clk) begin
    if (ring_clk_any_reset && !ring_in_reset) begin
      ring_first_reset_edge = $realtime;
    end
    if (!ring_clk_any_reset && ring_in_reset) begin
      ring_first_run_edge = $realtime;
    end
    ring_in_reset = ring_clk_any_reset;
  end

  task automatic check_overlap(input string name);
    wait (!clk_any_reset && !ring_clk_any_reset);
    #(2.0 * RING_NS);
    if (ring_first_reset_edge >= clk_first_run_edge - 0.05) begin
      fail($sformatf("%s: ring_clk side reset at %0.3f, core side runs from %0.3f",
                     name, ring_first_reset_edge, clk_first_run_edge));
    end
    if (clk_first_reset_edge >= ring_first_run_edge - 0.05) begin
      fail($sformatf("%s: core side reset at %0.3f, ring_clk side runs from %0.3f",
                     name, clk_first_reset_edge, ring_first_run_edge));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int kind;

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    #(reset_ns);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    check_overlap("power-on");
    checking = 1'b1;

    for (int pulse = 0; pulse < PULSES; pulse++) begin
      #($urandom_range(20000, 0) * 0.001);
      kind = $urandom_range(2, 0);
      if (kind != 1) rst_n = 1'b0;
      if (kind != 0) ring_rst_n = 1'b0;
      #(reset_ns);
      rst_n      = 1'b1;
      ring_rst_n = 1'b1;
      check_overlap($sformatf("pulse %0d kind %0d", pulse, kind));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
