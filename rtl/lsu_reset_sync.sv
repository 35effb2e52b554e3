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

  logic core_run;
  logic ring_run;

  // The raw resets enter as data, not as the flops' reset, because the scan
  // flip-flops have no asynchronous reset. Assertion therefore needs clock
  // edges too, which sets the minimum reset length.
  lsu_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (rst_n),
    .data_out (core_run)
  );

  lsu_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_ring_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ring_rst_n),
    .data_out (ring_run)
  );

  assign core_reset = ~core_run;
  assign ring_reset = ~ring_run;
  assign any_reset  = core_reset | ring_reset;

endmodule
