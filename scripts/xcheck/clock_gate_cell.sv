// ============================================================================
// clock_gate_cell.sv  --  simulation model of the kit's clock gate cell
// ============================================================================
// The enable is latched while CLK is low, so GCLK never glitches. An unknown
// enable gives an unknown gated clock, as the cell would.
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
