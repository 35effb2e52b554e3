// ============================================================================
// lsu_macro_read_check.sv  --  macro read data unknown after an idle cycle
// ============================================================================
`timescale 1ns/1ps

// The macro's read data is defined only in the cycle after an access. Its
// model gives unknown data after an edge without chip enable, but a gated
// macro clock has no such edge and the data would hold. The checker marks
// the data unknown again from every clk edge without chip enable until the
// next access, so a design that reads it a cycle late still fails. In a
// two-state simulator the mark is the held data inverted.
// The mark is forced 1 ps after the edge, once every register has taken
// the data of the cycle that ends there. It is released at the edge of the
// next access, before the macro writes its new read data, since a released
// variable keeps the forced value until it is next assigned.
module lsu_macro_read_check (
  input logic         clk,
  input logic         ce_in,
  input logic [255:0] rd_out
);

  logic         stale = 1'b0;
  logic [255:0] marked;

  always @(posedge clk) begin
    if (ce_in) begin
      if (stale) begin
        release fakeram7_64x256.rd_out;
      end
      stale = 1'b0;
    end else if (!stale) begin
      stale = 1'b1;
`ifdef VERILATOR
      marked = ~rd_out;
`else
      marked = 'x;
`endif
      #1ps force fakeram7_64x256.rd_out = marked;
    end
  end

endmodule

// The block's clock is reached upwards by module name, which holds in the
// RTL and in the flat netlists alike.
bind fakeram7_64x256 lsu_macro_read_check u_read_check (
  .clk    (vallenar_lsu.clk),
  .ce_in  (ce_in),
  .rd_out (rd_out)
);
