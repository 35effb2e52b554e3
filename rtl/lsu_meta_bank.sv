// ============================================================================
// lsu_meta_bank.sv  --  one metadata bank with merge and byte select
// ============================================================================
module lsu_meta_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Macro command, cycle 2
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  row,
  input  logic [1:0]  slot,
  input  logic [63:0] word,
  input  logic [7:0]  mask,
  input  logic        read_lp0,
  input  logic        read_lp1,
  input  logic        read_sp,
  input  logic        read_mb,
  input  logic [1:0]  mb_way,

  // Hit ways and byte index, cycle 3
  input  logic [1:0]  lp0_way,
  input  logic [2:0]  lp0_byte,
  input  logic [1:0]  lp1_way,
  input  logic [2:0]  lp1_byte,
  input  logic [1:0]  sp_way,
  input  logic [2:0]  sp_byte,

  // Selected bytes, cycle 4
  output logic [7:0]  lp0_meta,
  output logic [7:0]  lp1_meta,
  output logic [7:0]  sp_meta,
  output logic [63:0] mb_word
);

endmodule
