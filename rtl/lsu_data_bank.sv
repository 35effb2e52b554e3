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

  // Hit ways, one-hot, cycle 3
  input  logic [7:0]  lp0_select,
  input  logic [7:0]  lp1_select,

  // Selected words, cycle 4
  output logic [63:0] lp0_word,
  output logic [63:0] lp1_word,
  output logic [63:0] mb_word
);

  // ==========================================================================
  // Write half of each read-modify-write
  // ==========================================================================
  logic        lo_pending;
  logic [5:0]  lo_pending_row;
  logic [1:0]  lo_pending_slot;
  logic [63:0] lo_pending_word;
  logic [7:0]  lo_pending_mask;
  logic        hi_pending;
  logic [5:0]  hi_pending_row;
  logic [1:0]  hi_pending_slot;
  logic [63:0] hi_pending_word;
  logic [7:0]  hi_pending_mask;
  logic        lo_capture_clk;
  logic        hi_capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      lo_pending <= 1'b0;
      hi_pending <= 1'b0;
    end else begin
      lo_pending <= lo_enable & lo_write;
      hi_pending <= hi_enable & hi_write;
    end
  end

  lsu_clock_gate u_lo_capture_gate (
    .clk         (clk),
    .enable      (lo_enable & lo_write),
    .test_enable (scan_en),
    .gated_clk   (lo_capture_clk)
  );

  lsu_clock_gate u_hi_capture_gate (
    .clk         (clk),
    .enable      (hi_enable & hi_write),
    .test_enable (scan_en),
    .gated_clk   (hi_capture_clk)
  );

  always_ff @(posedge lo_capture_clk) begin
    lo_pending_row  <= lo_row;
    lo_pending_slot <= lo_slot;
    lo_pending_word <= lo_word;
    lo_pending_mask <= lo_mask;
  end

  always_ff @(posedge hi_capture_clk) begin
    hi_pending_row  <= hi_row;
    hi_pending_slot <= hi_slot;
    hi_pending_word <= hi_word;
    hi_pending_mask <= hi_mask;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  logic [255:0] lo_read_data;
  logic [255:0] hi_read_data;
  logic [255:0] lo_merged;
  logic [255:0] hi_merged;

  // Each byte lane is a constant slice with a slot compare. A slice at a
  // variable offset becomes a partly out-of-range select in a netlist
  // written before mapping, and the simulator reads that select as zero.
  always_comb begin
    lo_merged = lo_read_data;
    hi_merged = hi_read_data;
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lo_pending_slot == 2'(slot) && lo_pending_mask[lane]) begin
          lo_merged[64 * slot + 8 * lane +: 8] = lo_pending_word[8 * lane +: 8];
        end
        if (hi_pending_slot == 2'(slot) && hi_pending_mask[lane]) begin
          hi_merged[64 * slot + 8 * lane +: 8] = hi_pending_word[8 * lane +: 8];
        end
      end
    end
  end

  lsu_sram_64x256 u_lo (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (lo_enable | lo_pending),
    .write_enable (lo_pending),
    .address      (lo_pending ? lo_pending_row : lo_row),
    .write_data   (lo_merged),
    .read_data    (lo_read_data)
  );

  lsu_sram_64x256 u_hi (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (hi_enable | hi_pending),
    .write_enable (hi_pending),
    .address      (hi_pending ? hi_pending_row : hi_row),
    .write_data   (hi_merged),
    .read_data    (hi_read_data)
  );

  // ==========================================================================
  // Way select
  // ==========================================================================
  logic        c3_read_lp0;
  logic        c3_read_lp1;
  logic        c3_read_mb;
  logic [2:0]  c3_mb_way;
  logic [63:0] lp0_word_next;
  logic [63:0] lp1_word_next;
  logic [63:0] mb_word_next;
  logic        lp0_out_clk;
  logic        lp1_out_clk;
  logic        mb_out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_read_lp0 <= 1'b0;
      c3_read_lp1 <= 1'b0;
      c3_read_mb  <= 1'b0;
      c3_mb_way   <= '0;
    end else begin
      c3_read_lp0 <= read_lp0;
      c3_read_lp1 <= read_lp1;
      c3_read_mb  <= read_mb;
      c3_mb_way   <= mb_way;
    end
  end

  always_comb begin
    lp0_word_next = '0;
    lp1_word_next = '0;
    for (int way = 0; way < 4; way++) begin
      lp0_word_next = lp0_word_next | ({64{lp0_select[way]}} & lo_read_data[64 * way +: 64]) | ({64{lp0_select[way + 4]}} & hi_read_data[64 * way +: 64]);
      lp1_word_next = lp1_word_next | ({64{lp1_select[way]}} & lo_read_data[64 * way +: 64]) | ({64{lp1_select[way + 4]}} & hi_read_data[64 * way +: 64]);
    end
  end

  assign mb_word_next = c3_mb_way[2] ? hi_read_data[64 * c3_mb_way[1:0] +: 64] : lo_read_data[64 * c3_mb_way[1:0] +: 64];

  lsu_clock_gate u_lp0_out_gate (
    .clk         (clk),
    .enable      (c3_read_lp0),
    .test_enable (scan_en),
    .gated_clk   (lp0_out_clk)
  );

  lsu_clock_gate u_lp1_out_gate (
    .clk         (clk),
    .enable      (c3_read_lp1),
    .test_enable (scan_en),
    .gated_clk   (lp1_out_clk)
  );

  lsu_clock_gate u_mb_out_gate (
    .clk         (clk),
    .enable      (c3_read_mb),
    .test_enable (scan_en),
    .gated_clk   (mb_out_clk)
  );

  always_ff @(posedge lp0_out_clk) begin
    lp0_word <= lp0_word_next;
  end

  always_ff @(posedge lp1_out_clk) begin
    lp1_word <= lp1_word_next;
  end

  always_ff @(posedge mb_out_clk) begin
    mb_word <= mb_word_next;
  end

endmodule
