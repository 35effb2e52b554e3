// ============================================================================
// vallenar_lsu.sv  --  bounds-checking load/store unit, top level
// ============================================================================
module vallenar_lsu #(
  parameter int SQ_DEPTH    = 32,
  parameter int SCAN_CHAINS = 16
) (
  // Load pipe 0
  input  logic                   lp0_req_valid,
  input  logic [7:0]             lp0_req_id,
  input  logic [47:0]            lp0_req_va,
  input  logic [39:0]            lp0_req_pa,
  input  logic [1:0]             lp0_req_size,
  input  logic                   lp0_req_signed,
  output logic                   lp0_req_ready,
  output logic                   lp0_resp_valid,
  output logic [7:0]             lp0_resp_id,
  output logic [63:0]            lp0_resp_data,
  output logic [2:0]             lp0_resp_fault,

  // Load pipe 1
  input  logic                   lp1_req_valid,
  input  logic [7:0]             lp1_req_id,
  input  logic [47:0]            lp1_req_va,
  input  logic [39:0]            lp1_req_pa,
  input  logic [1:0]             lp1_req_size,
  input  logic                   lp1_req_signed,
  output logic                   lp1_req_ready,
  output logic                   lp1_resp_valid,
  output logic [7:0]             lp1_resp_id,
  output logic [63:0]            lp1_resp_data,
  output logic [2:0]             lp1_resp_fault,

  // Store pipe
  input  logic                   sp_req_valid,
  input  logic [1:0]             sp_req_op,
  input  logic [7:0]             sp_req_id,
  input  logic [47:0]            sp_req_va,
  input  logic [39:0]            sp_req_pa,
  input  logic [1:0]             sp_req_size,
  input  logic [63:0]            sp_req_data,
  output logic                   sp_req_ready,

  // Core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // L2 request
  output logic                   l2_req_valid,
  output logic [2:0]             l2_req_id,
  output logic [39:6]            l2_req_addr,
  input  logic                   l2_req_ready,

  // Back-invalidate
  input  logic                   l2_binv_valid,
  input  logic [39:6]            l2_binv_addr,
  output logic                   l2_binv_ready,

  // Fill, credited
  input  logic                   l2_fill_valid,
  input  logic [2:0]             l2_fill_id,
  input  logic                   l2_fill_beat,
  input  logic                   l2_fill_error,
  input  logic [255:0]           l2_fill_data,
  output logic                   l2_fill_credit,

  // Write-back, credited
  output logic                   l2_wb_valid,
  output logic [1:0]             l2_wb_kind,
  output logic [39:6]            l2_wb_addr,
  output logic                   l2_wb_beat,
  output logic [255:0]           l2_wb_data,
  input  logic                   l2_wb_credit,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [11:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic [11:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,

  // Ring clock and reset
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
