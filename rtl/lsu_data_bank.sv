// ============================================================================
// lsu_data_bank.sv  --  one data bank, two macros with merge and select
// ============================================================================
module lsu_data_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Macro commands, cycle 2
  input  logic        lo_enable,
  input  logic        lo_write,
  input  logic [5:0]  lo_row,
  input  logic [1:0]  lo_slot,
  input  logic [63:0] lo_word,
  input  logic [7:0]  lo_mask,
  input  logic        hi_enable,
  input  logic        hi_write,
  input  logic [5:0]  hi_row,
  input  logic [1:0]  hi_slot,
  input  logic [63:0] hi_word,
  input  logic [7:0]  hi_mask,
  input  logic        read_lp0,
  input  logic        read_lp1,
  input  logic        read_mb,
  input  logic [2:0]  mb_way,

  // Hit ways, cycle 3
  input  logic [2:0]  lp0_way,
  input  logic [2:0]  lp1_way,

  // Selected words, cycle 4
  output logic [63:0] lp0_word,
  output logic [63:0] lp1_word,
  output logic [63:0] mb_word
);

endmodule
