// ============================================================================
// lsu_data_bank_tb.sv  --  unit test of the data bank
// ============================================================================
module lsu_data_bank_tb;

  logic        clk = 1'b0;
  logic        reset;
  logic        lo_enable;
  logic        lo_write;
  logic [5:0]  lo_row;
  logic [1:0]  lo_slot;
  logic [63:0] lo_word;
  logic [7:0]  lo_mask;
  logic        hi_enable;
  logic        hi_write;
  logic [5:0]  hi_row;
  logic [1:0]  hi_slot;
  logic [63:0] hi_word;
  logic [7:0]  hi_mask;
  logic        read_lp0;
  logic        read_lp1;
  logic        read_mb;
  logic [2:0]  mb_way;
  logic [7:0]  lp0_select;
  logic [7:0]  lp1_select;
  logic [63:0] lp0_word;
  logic [63:0] lp1_word;
  logic [63:0] mb_word;
  int          errors = 0;

  // Reference copy of both macros
  logic [63:0] expected [0:63][0:7];

  always #5 clk = ~clk;

  lsu_data_bank dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .lo_enable (lo_enable),
    .lo_write  (lo_write),
    .lo_row    (lo_row),
    .lo_slot   (lo_slot),
    .lo_word   (lo_word),
    .lo_mask   (lo_mask),
    .hi_enable (hi_enable),
    .hi_write  (hi_write),
    .hi_row    (hi_row),
    .hi_slot   (hi_slot),
    .hi_word   (hi_word),
    .hi_mask   (hi_mask),
    .read_lp0  (read_lp0),
    .read_lp1  (read_lp1),
    .read_mb   (read_mb),
    .mb_way    (mb_way),
    .lp0_select (lp0_select),
    .lp1_select (lp1_select),
    .lp0_word  (lp0_word),
    .lp1_word  (lp1_word),
    .mb_word   (mb_word)
  );

  task automatic idle();
    lo_enable = 1'b0;
    lo_write  = 1'b0;
    hi_enable = 1'b0;
    hi_write  = 1'b0;
    read_lp0  = 1'b0;
    read_lp1  = 1'b0;
    read_mb   = 1'b0;
  endtask

  function automatic logic [63:0] merge(logic [63:0] old_word, logic [63:0] new_word, logic [7:0] mask);
    logic [63:0] result = old_word;
    for (int lane = 0; lane < 8; lane++) begin
      if (mask[lane]) begin
        result[8 * lane +: 8] = new_word[8 * lane +: 8];
      end
    end
    return result;
  endfunction

  // One read-modify-write on one macro; the macro is busy the next cycle.
  task automatic write_word(int row, int way, logic [63:0] word, logic [7:0] mask);
    @(negedge clk);
    idle();
    if (way < 4) begin
      lo_enable = 1'b1;
      lo_write  = 1'b1;
      lo_row    = 6'(row);
      lo_slot   = 2'(way);
      lo_word   = word;
      lo_mask   = mask;
    end else begin
      hi_enable = 1'b1;
      hi_write  = 1'b1;
      hi_row    = 6'(row);
      hi_slot   = 2'(way - 4);
      hi_word   = word;
      hi_mask   = mask;
    end
    expected[row][way] = merge(expected[row][way], word, mask);
    @(negedge clk);
    idle();
  endtask

  // Both macros read one row; each requester selects its own way.
  task automatic read_row(int row, int way0, int way1, int way_mb);
    @(negedge clk);
    idle();
    lo_enable = 1'b1;
    hi_enable = 1'b1;
    lo_row    = 6'(row);
    hi_row    = 6'(row);
    read_lp0  = 1'b1;
    read_lp1  = 1'b1;
    read_mb   = 1'b1;
    mb_way    = 3'(way_mb);
    @(negedge clk);
    idle();
    lp0_select = 8'd1 << way0;
    lp1_select = 8'd1 << way1;
    @(negedge clk);
    if (lp0_word !== expected[row][way0] || lp1_word !== expected[row][way1] || mb_word !== expected[row][way_mb]) begin
      $error("row %0d ways %0d %0d %0d: got %h %h %h, expected %h %h %h", row, way0, way1, way_mb,
             lp0_word, lp1_word, mb_word, expected[row][way0], expected[row][way1], expected[row][way_mb]);
      errors++;
    end
  endtask

  initial begin
    reset = 1'b1;
    idle();
    lp0_select = '0;
    lp1_select = '0;
    mb_way  = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Whole words first, since the macro starts unknown
    for (int row = 0; row < 4; row++) begin
      for (int way = 0; way < 8; way++) begin
        expected[row][way] = 'x;
        write_word(row, way, {$urandom, $urandom}, 8'hff);
      end
    end

    for (int trial = 0; trial < 200; trial++) begin
      if ($urandom_range(1) == 0) begin
        write_word($urandom_range(3), $urandom_range(7), {$urandom, $urandom}, 8'($urandom));
      end else begin
        read_row($urandom_range(3), $urandom_range(7), $urandom_range(7), $urandom_range(7));
      end
    end

    // A read of the same row in the write cycle returns the old row
    begin
      logic [63:0] old_word;
      logic [63:0] other_word;
      old_word   = expected[2][6];
      other_word = expected[2][1];
      @(negedge clk);
      idle();
      hi_enable = 1'b1;
      hi_write  = 1'b1;
      hi_row    = 6'd2;
      hi_slot   = 2'd2;
      hi_word   = 64'h5555_aaaa_5555_aaaa;
      hi_mask   = 8'hff;
      expected[2][6] = hi_word;
      @(negedge clk);
      idle();
      lo_enable = 1'b1;
      hi_enable = 1'b1;
      lo_row    = 6'd2;
      hi_row    = 6'd2;
      read_lp0  = 1'b1;
      read_lp1  = 1'b1;
      @(negedge clk);
      idle();
      lp0_select = 8'd1 << 6;
      lp1_select = 8'd1 << 1;
      @(negedge clk);
      if (lp0_word !== old_word || lp1_word !== other_word) begin
        $error("read in the write cycle: got %h %h, expected %h %h", lp0_word, lp1_word, old_word, other_word);
        errors++;
      end
      read_row(2, 6, 1, 6);
    end

    // Writes to both macros of the bank in one cycle
    @(negedge clk);
    idle();
    lo_enable = 1'b1;
    lo_write  = 1'b1;
    lo_row    = 6'd1;
    lo_slot   = 2'd3;
    lo_word   = 64'h0123_4567_89ab_cdef;
    lo_mask   = 8'h81;
    hi_enable = 1'b1;
    hi_write  = 1'b1;
    hi_row    = 6'd2;
    hi_slot   = 2'd0;
    hi_word   = 64'hfedc_ba98_7654_3210;
    hi_mask   = 8'h3c;
    expected[1][3] = merge(expected[1][3], lo_word, lo_mask);
    expected[2][4] = merge(expected[2][4], hi_word, hi_mask);
    @(negedge clk);
    idle();
    read_row(1, 3, 0, 7);
    read_row(2, 4, 5, 3);

    if (errors == 0) begin
      $display("PASS lsu_data_bank_tb");
    end else begin
      $fatal(1, "FAIL lsu_data_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
