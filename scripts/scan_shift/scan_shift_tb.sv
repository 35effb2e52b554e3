// ============================================================================
// scan_shift_tb.sv  --  shift a pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int RING_CHAIN = CHAINS - 1;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_CHECK  = 64;

  int cycles = 1400;

  logic              tick     = 1'b0;
  logic              run_clk  = 1'b0;
  logic              run_ring = 1'b0;
  logic              clk;
  logic              ring_clk;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  // One clock at a time at the shift period, so a chain that mixed the
  // domains would not deliver its pattern.
  always #5.0 tick = ~tick;

  assign clk      = tick & run_clk;
  assign ring_clk = tick & run_ring;

  // Functional inputs are left open: with scan enable high every flip-flop
  // takes its scan input, and the clock gates are open.
  vallenar_lsu dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int                failures = 0;

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Every SDFH inverts its scan input, so a chain of n flip-flops delivers
  // the pattern n cycles late, inverted when n is odd.
  task automatic shift();
    for (int t = 0; t < cycles; t++) begin
      @(negedge tick);
      pattern[t]  = CHAINS'({$urandom(), $urandom()});
      scan_in     = pattern[t];
      observed[t] = scan_out;
    end
  endtask

  task automatic measure(input int chain);
    int  length = 0;
    bit  match;
    for (int delay = 1; delay <= cycles - MIN_CHECK && length == 0; delay++) begin
      match = 1'b1;
      for (int t = delay; t < cycles && match; t++) begin
        if (observed[t][chain] !== (pattern[t - delay][chain] ^ delay[0])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        length = delay;
      end
    end
    if (length == 0) begin
      $display("CHAIN %0d FAIL: no delay of 1 to %0d cycles delivers the pattern",
               chain, cycles - MIN_CHECK);
      failures++;
    end else begin
      $display("CHAIN %0d LENGTH %0d", chain, length);
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // clk chains with ring_clk stopped
    run_clk = 1'b1;
    shift();
    for (int chain = 0; chain < RING_CHAIN; chain++) begin
      measure(chain);
    end

    // The ring_clk chain with clk stopped
    @(negedge tick);
    run_clk  = 1'b0;
    run_ring = 1'b1;
    shift();
    measure(RING_CHAIN);

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
