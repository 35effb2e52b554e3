// ============================================================================
// lsu_reset_sync.sv  --  both resets synchronized into one clock domain
// ============================================================================
module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_reset,
  output logic ring_reset,
  output logic any_reset
);

  assign core_reset = ~rst_n;
  assign ring_reset = ~ring_rst_n;
  assign any_reset  = core_reset | ring_reset;

endmodule
