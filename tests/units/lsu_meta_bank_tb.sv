// ============================================================================
// lsu_meta_bank_tb.sv  --  unit test of the metadata bank
// ============================================================================
module lsu_meta_bank_tb;

  logic        clk = 1'b0;
  logic        reset;
  logic        enable;
  logic        write;
  logic [5:0]  row;
  logic [1:0]  slot;
  logic [63:0] word;
  logic [7:0]  mask;
  logic        read_lp0;
  logic        read_lp1;
  logic        read_sp;
  logic        read_mb;
  logic [1:0]  mb_way;
  logic [3:0]  lp0_select;
  logic [2:0]  lp0_byte;
  logic [3:0]  lp1_select;
  logic [2:0]  lp1_byte;
  logic [3:0]  sp_select;
  logic [2:0]  sp_byte;
  logic [7:0]  lp0_meta;
  logic [7:0]  lp1_meta;
  logic [7:0]  sp_meta;
  logic [63:0] mb_word;
  int          errors = 0;

  logic [63:0] expected [0:63][0:3];

  always #5 clk = ~clk;

  lsu_meta_bank dut (
    .scan_en (1'b0),
    .*
  );

  task automatic idle();
    enable   = 1'b0;
    write    = 1'b0;
    read_lp0 = 1'b0;
    read_lp1 = 1'b0;
    read_sp  = 1'b0;
    read_mb  = 1'b0;
  endtask

  task automatic write_word(int write_row, int way, logic [63:0] new_word, logic [7:0] new_mask);
    @(negedge clk);
    idle();
    enable = 1'b1;
    write  = 1'b1;
    row    = 6'(write_row);
    slot   = 2'(way);
    word   = new_word;
    mask   = new_mask;
    for (int lane = 0; lane < 8; lane++) begin
      if (new_mask[lane]) begin
        expected[write_row][way][8 * lane +: 8] = new_word[8 * lane +: 8];
      end
    end
    @(negedge clk);
    idle();
  endtask

  task automatic read_row(int read_row_index, int way0, int byte0, int way1, int byte1, int way2, int byte2, int way_mb);
    @(negedge clk);
    idle();
    enable   = 1'b1;
    row      = 6'(read_row_index);
    read_lp0 = 1'b1;
    read_lp1 = 1'b1;
    read_sp  = 1'b1;
    read_mb  = 1'b1;
    mb_way   = 2'(way_mb);
    @(negedge clk);
    idle();
    lp0_select = 4'd1 << way0;
    lp0_byte = 3'(byte0);
    lp1_select = 4'd1 << way1;
    lp1_byte = 3'(byte1);
    sp_select  = 4'd1 << way2;
    sp_byte  = 3'(byte2);
    @(negedge clk);
    if (lp0_meta !== expected[read_row_index][way0][8 * byte0 +: 8]
        || lp1_meta !== expected[read_row_index][way1][8 * byte1 +: 8]
        || sp_meta !== expected[read_row_index][way2][8 * byte2 +: 8]
        || mb_word !== expected[read_row_index][way_mb]) begin
      $error("row %0d: got %h %h %h %h", read_row_index, lp0_meta, lp1_meta, sp_meta, mb_word);
      errors++;
    end
  endtask

  initial begin
    reset = 1'b1;
    idle();
    repeat (3) @(negedge clk);
    reset = 1'b0;

    for (int fill_row = 0; fill_row < 4; fill_row++) begin
      for (int way = 0; way < 4; way++) begin
        write_word(fill_row, way, {$urandom, $urandom}, 8'hff);
      end
    end

    for (int trial = 0; trial < 300; trial++) begin
      if ($urandom_range(1) == 0) begin
        write_word($urandom_range(3), $urandom_range(3), {$urandom, $urandom}, 8'($urandom));
      end else begin
        read_row($urandom_range(3), $urandom_range(3), $urandom_range(7), $urandom_range(3), $urandom_range(7),
                 $urandom_range(3), $urandom_range(7), $urandom_range(3));
      end
    end

    if (errors == 0) begin
      $display("PASS lsu_meta_bank_tb");
    end else begin
      $fatal(1, "FAIL lsu_meta_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
