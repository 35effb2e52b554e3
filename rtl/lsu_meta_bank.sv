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

  // Hit ways, one-hot, and byte index, cycle 3
  input  logic [3:0]  lp0_select,
  input  logic [2:0]  lp0_byte,
  input  logic [3:0]  lp1_select,
  input  logic [2:0]  lp1_byte,
  input  logic [3:0]  sp_select,
  input  logic [2:0]  sp_byte,

  // Selected bytes, cycle 4
  output logic [7:0]  lp0_meta,
  output logic [7:0]  lp1_meta,
  output logic [7:0]  sp_meta,
  output logic [63:0] mb_word
);

  // ==========================================================================
  // Write half of each read-modify-write
  // ==========================================================================
  logic        pending;
  logic [5:0]  pending_row;
  logic [1:0]  pending_slot;
  logic [63:0] pending_word;
  logic [7:0]  pending_mask;
  logic        capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= enable & write;
    end
  end

  lsu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (enable & write),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pending_row  <= row;
    pending_slot <= slot;
    pending_word <= word;
    pending_mask <= mask;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic [255:0] read_data;
  logic [255:0] merged;

  // Constant slices only, as in the data bank
  always_comb begin
    merged = read_data;
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (pending_slot == 2'(slot) && pending_mask[lane]) begin
          merged[64 * slot + 8 * lane +: 8] = pending_word[8 * lane +: 8];
        end
      end
    end
  end

  lsu_sram_64x256 u_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (enable | pending),
    .write_enable (pending),
    .address      (pending ? pending_row : row),
    .write_data   (merged),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Way and byte select
  // ==========================================================================
  logic        c3_read_lp0;
  logic        c3_read_lp1;
  logic        c3_read_sp;
  logic        c3_read_mb;
  logic [1:0]  c3_mb_way;
  logic [63:0] lp0_word;
  logic [63:0] lp1_word;
  logic [63:0] sp_word;
  logic        mb_out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      c3_read_lp0 <= 1'b0;
      c3_read_lp1 <= 1'b0;
      c3_read_sp  <= 1'b0;
      c3_read_mb  <= 1'b0;
      c3_mb_way   <= '0;
    end else begin
      c3_read_lp0 <= read_lp0;
      c3_read_lp1 <= read_lp1;
      c3_read_sp  <= read_sp;
      c3_read_mb  <= read_mb;
      c3_mb_way   <= mb_way;
    end
  end

  always_comb begin
    lp0_word = '0;
    lp1_word = '0;
    sp_word  = '0;
    for (int way = 0; way < 4; way++) begin
      lp0_word = lp0_word | ({64{lp0_select[way]}} & read_data[64 * way +: 64]);
      lp1_word = lp1_word | ({64{lp1_select[way]}} & read_data[64 * way +: 64]);
      sp_word  = sp_word | ({64{sp_select[way]}} & read_data[64 * way +: 64]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lp0_meta <= '0;
      lp1_meta <= '0;
      sp_meta  <= '0;
    end else begin
      if (c3_read_lp0) begin
        lp0_meta <= lp0_word[8 * lp0_byte +: 8];
      end
      if (c3_read_lp1) begin
        lp1_meta <= lp1_word[8 * lp1_byte +: 8];
      end
      if (c3_read_sp) begin
        sp_meta <= sp_word[8 * sp_byte +: 8];
      end
    end
  end

  lsu_clock_gate u_mb_out_gate (
    .clk         (clk),
    .enable      (c3_read_mb),
    .test_enable (scan_en),
    .gated_clk   (mb_out_clk)
  );

  always_ff @(posedge mb_out_clk) begin
    mb_word <= read_data[64 * c3_mb_way +: 64];
  end

endmodule
