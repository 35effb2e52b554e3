// ============================================================================
// lsu_macro_read_check.sv  --  macro read data unknown after an idle cycle
// ============================================================================
`timescale 1ns/1ps

// The macro's read data is defined only in the cycle after an access. Its
// model gives unknown data after an edge without chip enable, but a gated
// macro clock has no such edge and the data would hold. The checker marks
// the data unknown again one clock period after the last access, so a
// design that reads it a cycle late still fails. In a two-state simulator
// the mark is the held data inverted.
// The checker sees only the macro's own pins, so that the model stays
// readable on its own. A gated clock ticks only in cycles with an access,
// so the cycle after the last access is found by time: the period is the
// testbench's (+period_ns, 0.8333 ns by default), and the mark is forced 1
// ps after the edge that ends that cycle, once every register has taken the
// data. It is released at the edge of the next access, before the macro
// writes its new read data, since a released variable keeps the forced
// value until it is next assigned.
module lsu_macro_read_check (
  input logic         clk,
  input logic         ce_in,
  input logic [255:0] rd_out
);

  real          period_ns = 0.8333;
  int unsigned  accesses  = 0;
  int unsigned  seen;
  logic         stale     = 1'b0;
  logic [255:0] marked;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (stale) begin
        release fakeram7_64x256.rd_out;
      end
      stale = 1'b0;
      accesses = accesses + 1;
    end
  end

  // Each wait ends one period after the access that started it; an access
  // in the meantime starts the next wait.
  initial begin
    forever begin
      @(accesses);
      do begin
        seen = accesses;
        #(period_ns * 1ns + 1ps);
      end while (accesses != seen);
      stale = 1'b1;
`ifdef VERILATOR
      marked = ~rd_out;
`else
      marked = 'x;
`endif
      force fakeram7_64x256.rd_out = marked;
    end
  end

endmodule

bind fakeram7_64x256 lsu_macro_read_check u_read_check (
  .clk    (clk),
  .ce_in  (ce_in),
  .rd_out (rd_out)
);
