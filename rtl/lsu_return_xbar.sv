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

  // Words and bytes that waiting loads captured, cycle 4
  input  logic [1:0]             replay_data_valid,
  input  logic [1:0][63:0]       replay_data,
  input  logic [1:0]             replay_meta_valid,
  input  logic [1:0][7:0]        replay_meta,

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

  // ==========================================================================
  // Pipe data
  // ==========================================================================
  logic [2:0] pipe_clk;

  for (genvar pipe = 0; pipe < 3; pipe++) begin : g_pipe_gate
    lsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (pipe_active[pipe]),
      .test_enable (scan_en),
      .gated_clk   (pipe_clk[pipe])
    );
  end

  // A replayed load brings its captured word and byte, which take the place
  // of the bank's here so that the check stage has one source.
  always_ff @(posedge pipe_clk[0]) begin
    lp0_data <= replay_data_valid[0] ? replay_data[0] : data_lp0_word[lp0_data_bank];
    lp0_meta <= replay_meta_valid[0] ? replay_meta[0] : meta_lp0_byte[lp0_meta_bank];
  end

  always_ff @(posedge pipe_clk[1]) begin
    lp1_data <= replay_data_valid[1] ? replay_data[1] : data_lp1_word[lp1_data_bank];
    lp1_meta <= replay_meta_valid[1] ? replay_meta[1] : meta_lp1_byte[lp1_meta_bank];
  end

  always_ff @(posedge pipe_clk[2]) begin
    sp_meta <= meta_sp_byte[sp_meta_bank];
  end

  // ==========================================================================
  // Miss buffer line read
  // ==========================================================================
  logic mb_read_c3;
  logic mb_read_c4;
  logic mb_meta_c3;
  logic mb_meta_c4;
  logic mb_read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      mb_read_c3    <= 1'b0;
      mb_read_c4    <= 1'b0;
      mb_read_valid <= 1'b0;
      mb_meta_c3    <= 1'b0;
      mb_meta_c4    <= 1'b0;
    end else begin
      mb_read_c3    <= mb_read_issued;
      mb_read_c4    <= mb_read_c3;
      mb_read_valid <= mb_read_c4;
      mb_meta_c3    <= mb_read_meta;
      mb_meta_c4    <= mb_meta_c3;
    end
  end

  lsu_clock_gate u_mb_gate (
    .clk         (clk),
    .enable      (mb_read_c4),
    .test_enable (scan_en),
    .gated_clk   (mb_read_clk)
  );

  always_ff @(posedge mb_read_clk) begin
    mb_read_data <= mb_meta_c4 ? meta_mb_word : data_mb_word;
  end

endmodule
