// ============================================================================
// lsu_bank_arbiter_tb.sv  --  unit test of bank arbitration
// ============================================================================
module lsu_bank_arbiter_tb;
  import lsu_pkg::*;

  logic                          clk = 1'b0;
  logic                          reset;
  logic [2:0]                    pipe_data_request;
  logic [2:0][2:0]               pipe_data_bank;
  logic [2:0][5:0]               pipe_data_row;
  logic [2:0]                    pipe_meta_request;
  logic [2:0][2:0]               pipe_meta_bank;
  logic [2:0][5:0]               pipe_meta_row;
  logic [2:0]                    pipe_granted;
  logic                          drain_valid;
  logic                          drain_meta;
  logic [2:0]                    drain_bank;
  logic [5:0]                    drain_row;
  logic                          drain_high;
  logic                          drain_grant;
  logic                          mb_valid;
  logic                          mb_meta;
  logic                          mb_write;
  logic [BANKS-1:0]              mb_mask;
  logic [5:0]                    mb_row;
  logic                          mb_high;
  logic                          mb_grant;
  logic [DATA_MACROS-1:0]        data_enable;
  logic [DATA_MACROS-1:0]        data_write;
  logic [DATA_MACROS-1:0]        data_from_mb;
  logic [DATA_MACROS-1:0][5:0]   data_row;
  logic [BANKS-1:0]              meta_enable;
  logic [BANKS-1:0]              meta_write;
  logic [BANKS-1:0]              meta_from_mb;
  logic [BANKS-1:0][5:0]         meta_row;
  logic [BANKS-1:0]              data_read_lp0;
  logic [BANKS-1:0]              data_read_lp1;
  logic [BANKS-1:0]              data_read_mb;
  logic [BANKS-1:0]              meta_read_lp0;
  logic [BANKS-1:0]              meta_read_lp1;
  logic [BANKS-1:0]              meta_read_sp;
  logic [BANKS-1:0]              meta_read_mb;
  logic                          tag_request;
  logic                          tag_request_write;
  logic                          tag_hold;
  logic                          tag_read;
  logic                          tag_write;
  logic                          tag_done;
  int                            errors = 0;

  always #5 clk = ~clk;

  // The request crossbar's registers, which tell the arbiter what was issued
  logic [DATA_MACROS-1:0]        issued_data_enable;
  logic [DATA_MACROS-1:0]        issued_data_write;
  logic [DATA_MACROS-1:0][5:0]   issued_data_row;
  logic [BANKS-1:0]              issued_meta_enable;
  logic [BANKS-1:0]              issued_meta_write;
  logic [BANKS-1:0][5:0]         issued_meta_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_data_enable <= '0;
      issued_data_write  <= '0;
      issued_meta_enable <= '0;
      issued_meta_write  <= '0;
    end else begin
      issued_data_enable <= data_enable;
      issued_data_write  <= data_write;
      issued_meta_enable <= meta_enable;
      issued_meta_write  <= meta_write;
    end
    issued_data_row <= data_row;
    issued_meta_row <= meta_row;
  end

  lsu_bank_arbiter dut (.*);

  task automatic quiet();
    pipe_data_request = '0;
    pipe_meta_request = '0;
    drain_valid       = 1'b0;
    mb_valid          = 1'b0;
    tag_request       = 1'b0;
    tag_request_write = 1'b0;
  endtask

  task automatic load(int pipe, int bank, int row, int meta_bank, int meta_row);
    pipe_data_request[pipe] = (pipe != 2);
    pipe_data_bank[pipe]    = 3'(bank);
    pipe_data_row[pipe]     = 6'(row);
    pipe_meta_request[pipe] = 1'b1;
    pipe_meta_bank[pipe]    = 3'(meta_bank);
    pipe_meta_row[pipe]     = 6'(meta_row);
  endtask

  task automatic drain(logic meta, int bank, int row, logic high);
    drain_valid = 1'b1;
    drain_meta  = meta;
    drain_bank  = 3'(bank);
    drain_row   = 6'(row);
    drain_high  = high;
  endtask

  task automatic expect_bit(string what, logic actual, logic wanted);
    if (actual !== wanted) begin
      $error("%s: got %b, expected %b", what, actual, wanted);
      errors++;
    end
  endtask

  initial begin
    reset = 1'b1;
    quiet();
    pipe_data_bank = '0;
    pipe_data_row  = '0;
    pipe_meta_bank = '0;
    pipe_meta_row  = '0;
    drain_meta     = 1'b0;
    drain_bank     = '0;
    drain_row      = '0;
    drain_high     = 1'b0;
    mb_meta        = 1'b0;
    mb_write       = 1'b0;
    mb_mask        = '0;
    mb_row         = '0;
    mb_high        = 1'b0;
    repeat (2) @(negedge clk);
    reset = 1'b0;

    // Same bank and row: one shared read
    @(negedge clk);
    quiet();
    load(0, 3, 10, 5, 20);
    load(1, 3, 10, 5, 20);
    load(2, 0, 0, 5, 20);
    #1;
    expect_bit("shared lp0", pipe_granted[0], 1'b1);
    expect_bit("shared lp1", pipe_granted[1], 1'b1);
    expect_bit("shared sp", pipe_granted[2], 1'b1);
    expect_bit("shared lo enable", data_enable[6], 1'b1);
    expect_bit("shared hi enable", data_enable[7], 1'b1);
    expect_bit("shared read lp1", data_read_lp1[3], 1'b1);
    expect_bit("shared meta read sp", meta_read_sp[5], 1'b1);
    expect_bit("shared no write", data_write[6], 1'b0);

    // Same bank, different rows: program order decides
    @(negedge clk);
    quiet();
    load(0, 3, 10, 1, 1);
    load(1, 3, 11, 2, 2);
    load(2, 0, 0, 2, 3);
    #1;
    expect_bit("conflict lp0", pipe_granted[0], 1'b1);
    expect_bit("conflict lp1", pipe_granted[1], 1'b0);
    expect_bit("conflict sp", pipe_granted[2], 1'b0);
    expect_bit("conflict row", data_row[6] == 6'd10, 1'b1);
    expect_bit("conflict meta row", meta_row[2] == 6'd2, 1'b1);

    // Drain loses to a load on another row, then wins after waiting
    @(negedge clk);
    quiet();
    load(0, 4, 7, 0, 0);
    drain(1'b0, 4, 8, 1'b1);
    #1;
    expect_bit("drain loses", drain_grant, 1'b0);
    for (int cycle = 1; cycle < DRAIN_AGE; cycle++) begin
      @(negedge clk);
      #1;
      expect_bit("drain still waits", drain_grant, 1'b0);
      expect_bit("load still wins", pipe_granted[0], 1'b1);
    end
    @(negedge clk);
    #1;
    expect_bit("aged drain wins", drain_grant, 1'b1);
    expect_bit("load loses to aged drain", pipe_granted[0], 1'b0);
    expect_bit("drain writes hi", data_write[9], 1'b1);
    expect_bit("drain leaves lo", data_write[8], 1'b0);

    // The written macro serves only reads of its row in the write cycle
    @(negedge clk);
    quiet();
    load(0, 4, 8, 0, 0);
    load(1, 4, 9, 1, 0);
    drain(1'b0, 4, 8, 1'b1);
    #1;
    expect_bit("same row shares the write cycle", pipe_granted[0], 1'b1);
    expect_bit("other row waits for the write", pipe_granted[1], 1'b0);
    expect_bit("no drain in a write cycle", drain_grant, 1'b0);
    expect_bit("shared write cycle reads", data_enable[9] && !data_write[9] && data_row[9] == 6'd8, 1'b1);
    @(negedge clk);
    quiet();
    load(1, 4, 9, 1, 0);
    #1;
    expect_bit("free again", pipe_granted[1], 1'b1);

    // Drain and load on one row share the read
    @(negedge clk);
    quiet();
    load(0, 2, 33, 0, 0);
    drain(1'b0, 2, 33, 1'b0);
    #1;
    expect_bit("shared drain", drain_grant, 1'b1);
    expect_bit("shared load", pipe_granted[0], 1'b1);
    expect_bit("shared drain write", data_write[4], 1'b1);

    // Metadata drain on its own bank
    @(negedge clk);
    quiet();
    drain(1'b1, 6, 1, 1'b0);
    #1;
    expect_bit("meta drain", drain_grant, 1'b1);
    expect_bit("meta drain write", meta_write[6], 1'b1);

    // Fill beat to the hi macros of banks 0 to 3, ahead of loads
    @(negedge clk);
    quiet();
    mb_valid = 1'b1;
    mb_meta  = 1'b0;
    mb_write = 1'b1;
    mb_mask  = 8'h0f;
    mb_row   = 6'd12;
    mb_high  = 1'b1;
    load(0, 2, 12, 0, 0);
    load(1, 6, 12, 1, 0);
    #1;
    expect_bit("fill granted", mb_grant, 1'b1);
    expect_bit("fill takes bank 2", pipe_granted[0], 1'b0);
    expect_bit("bank 6 free", pipe_granted[1], 1'b1);
    expect_bit("fill from mb", data_from_mb[5], 1'b1);
    expect_bit("fill lo untouched", data_enable[4], 1'b1);

    // A fill waits while one of its macros is writing
    @(negedge clk);
    quiet();
    mb_valid = 1'b1;
    mb_mask  = 8'h01;
    mb_high  = 1'b1;
    load(0, 4, 3, 0, 0);
    #1;
    expect_bit("fill waits for busy macro", mb_grant, 1'b0);
    expect_bit("load passes waiting fill", pipe_granted[0], 1'b1);

    // Line read for a write-back
    @(negedge clk);
    quiet();
    @(negedge clk);
    mb_valid = 1'b1;
    mb_write = 1'b0;
    mb_meta  = 1'b1;
    mb_mask  = 8'hff;
    #1;
    expect_bit("line read", mb_grant, 1'b1);
    expect_bit("line read bank 7", meta_read_mb[7], 1'b1);

    // Tag maintenance window
    @(negedge clk);
    quiet();
    tag_request       = 1'b1;
    tag_request_write = 1'b1;
    #1;
    expect_bit("window hold 0", tag_hold, 1'b1);
    @(negedge clk);
    #1;
    expect_bit("window hold 1", tag_hold, 1'b1);
    expect_bit("window no read 1", tag_read, 1'b0);
    @(negedge clk);
    #1;
    expect_bit("window hold 2", tag_hold, 1'b1);
    expect_bit("window read", tag_read, 1'b1);
    @(negedge clk);
    #1;
    expect_bit("window released", tag_hold, 1'b0);
    expect_bit("window write", tag_write, 1'b1);
    expect_bit("window done", tag_done, 1'b1);
    @(negedge clk);
    tag_request = 1'b0;
    #1;
    expect_bit("window idle", tag_hold | tag_done, 1'b0);

    if (errors == 0) begin
      $display("PASS lsu_bank_arbiter_tb");
    end else begin
      $fatal(1, "FAIL lsu_bank_arbiter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
