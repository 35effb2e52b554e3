// ============================================================================
// lsu_sram_64x256.sv  --  64 x 256 single-port SRAM wrapper with clock gate
// ============================================================================
module lsu_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_clk;

  // The macro is clocked only in cycles with chip enable, so its read data
  // holds after an idle cycle. The design still uses it only in the cycle
  // after the access.
  lsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
