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
  input  logic [1:0]                       drain_slot,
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

  // ==========================================================================
  // Commands
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_data_enable   <= '0;
      bank_data_write    <= '0;
      bank_meta_enable   <= '0;
      bank_meta_write    <= '0;
      bank_data_read_lp0 <= '0;
      bank_data_read_lp1 <= '0;
      bank_data_read_mb  <= '0;
      bank_meta_read_lp0 <= '0;
      bank_meta_read_lp1 <= '0;
      bank_meta_read_sp  <= '0;
      bank_meta_read_mb  <= '0;
      mb_read_issued     <= 1'b0;
      mb_read_meta       <= 1'b0;
      bank_mb_way        <= '0;
    end else begin
      bank_data_enable   <= data_enable;
      bank_data_write    <= data_write;
      bank_meta_enable   <= meta_enable;
      bank_meta_write    <= meta_write;
      bank_data_read_lp0 <= data_read_lp0;
      bank_data_read_lp1 <= data_read_lp1;
      bank_data_read_mb  <= data_read_mb;
      bank_meta_read_lp0 <= meta_read_lp0;
      bank_meta_read_lp1 <= meta_read_lp1;
      bank_meta_read_sp  <= meta_read_sp;
      bank_meta_read_mb  <= meta_read_mb;
      mb_read_issued     <= |data_read_mb | |meta_read_mb;
      mb_read_meta       <= |meta_read_mb;
      bank_mb_way        <= mb_way;
    end
  end

  always_ff @(posedge clk) begin
    bank_data_row <= data_row;
    bank_meta_row <= meta_row;
  end

  // ==========================================================================
  // Write payloads
  // ==========================================================================
  // Fills write whole words; drains write the lanes of their mask.
  logic [DATA_MACROS-1:0] data_payload_clk;
  logic [BANKS-1:0]       meta_payload_clk;

  for (genvar macro = 0; macro < DATA_MACROS; macro++) begin : g_data_payload
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_enable[macro] & data_write[macro]),
      .test_enable (scan_en),
      .gated_clk   (data_payload_clk[macro])
    );

    logic [1:0]  slot;
    logic [63:0] word;
    logic [7:0]  mask;

    always_ff @(posedge data_payload_clk[macro]) begin
      slot <= data_from_mb[macro] ? mb_way[1:0] : drain_slot;
      word <= data_from_mb[macro] ? mb_data[macro / 2] : drain_data;
      mask <= data_from_mb[macro] ? 8'hff : drain_mask;
    end

    assign bank_data_slot[macro] = slot;
    assign bank_data_word[macro] = word;
    assign bank_data_mask[macro] = mask;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_meta_payload
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (meta_enable[bank] & meta_write[bank]),
      .test_enable (scan_en),
      .gated_clk   (meta_payload_clk[bank])
    );

    logic [1:0]  slot;
    logic [63:0] word;
    logic [7:0]  mask;

    always_ff @(posedge meta_payload_clk[bank]) begin
      slot <= meta_from_mb[bank] ? mb_way[1:0] : drain_slot;
      word <= meta_from_mb[bank] ? mb_data[bank] : drain_data;
      mask <= meta_from_mb[bank] ? 8'hff : drain_mask;
    end

    assign bank_meta_slot[bank] = slot;
    assign bank_meta_word[bank] = word;
    assign bank_meta_mask[bank] = mask;
  end

endmodule
