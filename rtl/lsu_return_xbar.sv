// ============================================================================
// lsu_return_xbar.sv  --  registered bank data back to pipes and buffers
// ============================================================================
module lsu_return_xbar
  import lsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Bank outputs, cycle 4
  input  logic [BANKS-1:0][63:0] data_lp0_word,
  input  logic [BANKS-1:0][63:0] data_lp1_word,
  input  logic [BANKS-1:0][63:0] data_mb_word,
  input  logic [BANKS-1:0][7:0]  meta_lp0_byte,
  input  logic [BANKS-1:0][7:0]  meta_lp1_byte,
  input  logic [BANKS-1:0][7:0]  meta_sp_byte,
  input  logic [BANKS-1:0][63:0] meta_mb_word,

  // Pipe selects, cycle 4
  input  logic [2:0]             pipe_active,
  input  logic [2:0]             lp0_data_bank,
  input  logic [2:0]             lp0_meta_bank,
  input  logic [2:0]             lp1_data_bank,
  input  logic [2:0]             lp1_meta_bank,
  input  logic [2:0]             sp_meta_bank,

  // Miss buffer read, cycle 2
  input  logic                   mb_read_issued,
  input  logic                   mb_read_meta,

  // Pipe data, cycle 5
  output logic [63:0]            lp0_data,
  output logic [7:0]             lp0_meta,
  output logic [63:0]            lp1_data,
  output logic [7:0]             lp1_meta,
  output logic [7:0]             sp_meta,

  // Miss buffer read data
  output logic                   mb_read_valid,
  output logic [BANKS-1:0][63:0] mb_read_data
);

endmodule
