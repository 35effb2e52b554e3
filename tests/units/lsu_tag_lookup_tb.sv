// ============================================================================
// lsu_tag_lookup_tb.sv  --  unit test of the tag lookup
// ============================================================================
module lsu_tag_lookup_tb;
  import lsu_pkg::*;

  logic                           clk = 1'b0;
  logic                           reset;
  logic                           scan_en = 1'b0;
  logic                           lookup_data;
  logic [5:0]                     data_set;
  logic [DATA_TAG_BITS-1:0]       data_tag;
  logic                           lookup_meta;
  logic [5:0]                     meta_set;
  logic [META_TAG_BITS-1:0]       meta_tag;
  logic [SETS-1:0][DATA_WAYS-1:0] data_valid;
  logic [SETS-1:0][META_WAYS-1:0] meta_valid;
  logic                           evict_valid;
  logic                           evict_meta;
  logic [5:0]                     evict_set;
  logic [2:0]                     evict_way;
  logic                           maint_read;
  logic                           maint_write;
  logic                           maint_data;
  logic                           maint_meta;
  logic [5:0]                     maint_set;
  logic [2:0]                     maint_data_way;
  logic [1:0]                     maint_meta_way;
  logic [DATA_TAG_BITS-1:0]       maint_data_tag;
  logic [META_TAG_BITS-1:0]       maint_meta_tag;
  logic [255:0]                   maint_data_row;
  logic [255:0]                   maint_meta_row;
  logic                           c3_data_hit;
  logic [2:0]                     c3_data_way;
  logic                           c3_meta_hit;
  logic [1:0]                     c3_meta_way;
  int                             errors = 0;

  logic [DATA_TAG_BITS-1:0]       data_tags [0:SETS-1][0:DATA_WAYS-1];
  logic [META_TAG_BITS-1:0]       meta_tags [0:SETS-1][0:META_WAYS-1];

  always #5 clk = ~clk;

  logic [DATA_WAYS-1:0]           c3_data_select;
  logic [META_WAYS-1:0]           c3_meta_select;
  logic [DATA_WAYS-1:0]           load_data_select;
  logic [META_WAYS-1:0]           load_meta_select;

  // The store kind gives binary ways, the load kind one-hot selects.
  lsu_tag_lookup #(
    .STORE_PIPE (1'b1)
  ) dut (.*);

  lsu_tag_lookup #(
    .STORE_PIPE (1'b0)
  ) dut_load (
    .c3_data_hit    (),
    .c3_data_way    (),
    .c3_data_select (load_data_select),
    .c3_meta_hit    (),
    .c3_meta_way    (),
    .c3_meta_select (load_meta_select),
    .maint_data_row (),
    .maint_meta_row (),
    .*
  );

  task automatic idle();
    lookup_data = 1'b0;
    lookup_meta = 1'b0;
    evict_valid = 1'b0;
    maint_read  = 1'b0;
    maint_write = 1'b0;
  endtask

  // Read cycle then write cycle, as the arbiter's window gives them
  task automatic write_tags(int set, int data_way, int meta_way, logic [DATA_TAG_BITS-1:0] dtag, logic [META_TAG_BITS-1:0] mtag);
    @(negedge clk);
    idle();
    maint_read     = 1'b1;
    maint_data     = 1'b1;
    maint_meta     = 1'b1;
    maint_set      = 6'(set);
    maint_data_way = 3'(data_way);
    maint_meta_way = 2'(meta_way);
    maint_data_tag = dtag;
    maint_meta_tag = mtag;
    @(negedge clk);
    maint_read  = 1'b0;
    maint_write = 1'b1;
    #1;
    if (maint_data_row[32 * data_way +: DATA_TAG_BITS] !== data_tags[set][data_way]) begin
      $error("maintenance row of set %0d way %0d: got %h", set, data_way, maint_data_row[32 * data_way +: DATA_TAG_BITS]);
      errors++;
    end
    data_tags[set][data_way] = dtag;
    meta_tags[set][meta_way] = mtag;
    @(negedge clk);
    idle();
  endtask

  // Look up in cycle 1, optionally drop a way in cycle 1 or 2, check cycle 3
  task automatic look(int set, logic [DATA_TAG_BITS-1:0] dtag, logic [META_TAG_BITS-1:0] mtag,
                      int drop_cycle, int drop_way, logic drop_meta);
    logic       want_data_hit;
    logic [2:0] want_data_way;
    logic       want_meta_hit;
    logic [1:0] want_meta_way;
    want_data_hit = 1'b0;
    want_data_way = '0;
    want_meta_hit = 1'b0;
    want_meta_way = '0;
    for (int way = DATA_WAYS - 1; way >= 0; way--) begin
      if (data_valid[set][way] && data_tags[set][way] == dtag && !(drop_cycle != 0 && !drop_meta && drop_way == way)) begin
        want_data_hit = 1'b1;
        want_data_way = 3'(way);
      end
    end
    for (int way = META_WAYS - 1; way >= 0; way--) begin
      if (meta_valid[set][way] && meta_tags[set][way] == mtag && !(drop_cycle != 0 && drop_meta && drop_way == way)) begin
        want_meta_hit = 1'b1;
        want_meta_way = 2'(way);
      end
    end
    @(negedge clk);
    idle();
    lookup_data = 1'b1;
    lookup_meta = 1'b1;
    data_set    = 6'(set);
    meta_set    = 6'(set);
    data_tag    = dtag;
    meta_tag    = mtag;
    if (drop_cycle == 1) begin
      evict_valid = 1'b1;
      evict_meta  = drop_meta;
      evict_set   = 6'(set);
      evict_way   = 3'(drop_way);
    end
    @(negedge clk);
    idle();
    if (drop_cycle == 1) begin
      if (drop_meta) meta_valid[set][drop_way] = 1'b0;
      else data_valid[set][drop_way] = 1'b0;
    end
    if (drop_cycle == 2) begin
      evict_valid = 1'b1;
      evict_meta  = drop_meta;
      evict_set   = 6'(set);
      evict_way   = 3'(drop_way);
    end
    @(negedge clk);
    idle();
    if (drop_cycle == 2) begin
      if (drop_meta) meta_valid[set][drop_way] = 1'b0;
      else data_valid[set][drop_way] = 1'b0;
    end
    if (c3_data_hit !== want_data_hit || (want_data_hit && c3_data_way !== want_data_way)
        || c3_meta_hit !== want_meta_hit || (want_meta_hit && c3_meta_way !== want_meta_way)
        || (want_data_hit && load_data_select !== (DATA_WAYS'(1) << want_data_way))
        || (want_meta_hit && (load_meta_select !== (META_WAYS'(1) << want_meta_way) || c3_meta_select !== load_meta_select))) begin
      $error("set %0d drop %0d: got %b/%0d %b/%0d, expected %b/%0d %b/%0d", set, drop_cycle,
             c3_data_hit, c3_data_way, c3_meta_hit, c3_meta_way, want_data_hit, want_data_way, want_meta_hit, want_meta_way);
      errors++;
    end
  endtask

  initial begin
    reset      = 1'b1;
    data_valid = '0;
    meta_valid = '0;
    idle();
    repeat (2) @(negedge clk);
    reset = 1'b0;

    for (int set = 0; set < 4; set++) begin
      for (int way = 0; way < DATA_WAYS; way++) begin
        data_tags[set][way] = 'x;
      end
      for (int way = 0; way < META_WAYS; way++) begin
        meta_tags[set][way] = 'x;
      end
    end

    // Every way of four sets gets a distinct tag
    for (int set = 0; set < 4; set++) begin
      for (int way = 0; way < DATA_WAYS; way++) begin
        data_tags[set][way] = 'x;
        write_tags(set, way, way % META_WAYS, DATA_TAG_BITS'(32'h100 * set + way), META_TAG_BITS'(64'h1000 * set + way % META_WAYS));
        data_valid[set][way]            = 1'b1;
        meta_valid[set][way % META_WAYS] = 1'b1;
      end
    end

    for (int trial = 0; trial < 300; trial++) begin
      int set;
      set = $urandom_range(3);
      if ($urandom_range(3) == 0) begin
        data_valid[set] = DATA_WAYS'($urandom);
        meta_valid[set] = META_WAYS'($urandom);
      end
      look(set, DATA_TAG_BITS'(32'h100 * set + $urandom_range(9)), META_TAG_BITS'(64'h1000 * set + $urandom_range(4)),
           $urandom_range(2), $urandom_range(7), 1'($urandom));
    end

    // Rewrite one tag and find it under the new value only
    write_tags(2, 6, 1, 28'habc_def0, 44'h123_4567_89ab);
    data_valid[2] = '1;
    meta_valid[2] = '1;
    look(2, 28'habc_def0, 44'h123_4567_89ab, 0, 0, 1'b0);
    look(2, 28'h206, 44'h2001, 0, 0, 1'b0);

    if (errors == 0) begin
      $display("PASS lsu_tag_lookup_tb");
    end else begin
      $fatal(1, "FAIL lsu_tag_lookup_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
