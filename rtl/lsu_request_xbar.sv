// ============================================================================
// lsu_request_xbar.sv  --  registered commands from requesters to banks
// ============================================================================
module lsu_request_xbar
  import lsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // Macro commands, cycle 1
  input  logic [DATA_MACROS-1:0]           data_enable,
  input  logic [DATA_MACROS-1:0]           data_write,
  input  logic [DATA_MACROS-1:0]           data_from_mb,
  input  logic [DATA_MACROS-1:0][5:0]      data_row,
  input  logic [BANKS-1:0]                 meta_enable,
  input  logic [BANKS-1:0]                 meta_write,
  input  logic [BANKS-1:0]                 meta_from_mb,
  input  logic [BANKS-1:0][5:0]            meta_row,
  input  logic [BANKS-1:0]                 data_read_lp0,
  input  logic [BANKS-1:0]                 data_read_lp1,
  input  logic [BANKS-1:0]                 data_read_mb,
  input  logic [BANKS-1:0]                 meta_read_lp0,
  input  logic [BANKS-1:0]                 meta_read_lp1,
  input  logic [BANKS-1:0]                 meta_read_sp,
  input  logic [BANKS-1:0]                 meta_read_mb,

  // Write payloads, cycle 1
  input  logic [2:0]                       drain_way,
  input  logic [63:0]                      drain_data,
  input  logic [7:0]                       drain_mask,
  input  logic [2:0]                       mb_way,
  input  logic [BANKS-1:0][63:0]           mb_data,

  // Data bank commands, cycle 2
  output logic [DATA_MACROS-1:0]           bank_data_enable,
  output logic [DATA_MACROS-1:0]           bank_data_write,
  output logic [DATA_MACROS-1:0][5:0]      bank_data_row,
  output logic [DATA_MACROS-1:0][1:0]      bank_data_slot,
  output logic [DATA_MACROS-1:0][63:0]     bank_data_word,
  output logic [DATA_MACROS-1:0][7:0]      bank_data_mask,
  output logic [BANKS-1:0]                 bank_data_read_lp0,
  output logic [BANKS-1:0]                 bank_data_read_lp1,
  output logic [BANKS-1:0]                 bank_data_read_mb,

  // Metadata bank commands, cycle 2
  output logic [BANKS-1:0]                 bank_meta_enable,
  output logic [BANKS-1:0]                 bank_meta_write,
  output logic [BANKS-1:0][5:0]            bank_meta_row,
  output logic [BANKS-1:0][1:0]            bank_meta_slot,
  output logic [BANKS-1:0][63:0]           bank_meta_word,
  output logic [BANKS-1:0][7:0]            bank_meta_mask,
  output logic [BANKS-1:0]                 bank_meta_read_lp0,
  output logic [BANKS-1:0]                 bank_meta_read_lp1,
  output logic [BANKS-1:0]                 bank_meta_read_sp,
  output logic [BANKS-1:0]                 bank_meta_read_mb,

  // Miss buffer read, cycle 2
  output logic [2:0]                       bank_mb_way,
  output logic                             mb_read_issued,
  output logic                             mb_read_meta
);

endmodule
