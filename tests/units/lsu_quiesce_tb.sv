// ============================================================================
// lsu_quiesce_tb.sv  --  unit test of readiness and the commit sequence
// ============================================================================
module lsu_quiesce_tb;

  logic            clk = 1'b0;
  logic            reset;
  logic            cfg_ready;
  logic            cfg_change_request;
  logic            cfg_change_invalidate_meta;
  logic            cfg_change_invalidate_data;
  logic            cfg_change_apply;
  logic            pipes_busy;
  logic            sq_empty;
  logic            mb_idle;
  logic [1:0][5:0] load_first_pass;
  logic [4:0]      slot_free;
  logic            sq_alloc_ready;
  logic            load_accept_enable;
  logic            store_accept_enable;
  logic            flush_request;
  logic            flush_invalidate_meta;
  logic            flush_data;
  logic            flush_done;
  logic            binv_enable;
  int              errors = 0;

  always #5 clk = ~clk;

  lsu_quiesce dut (.*);

  task automatic check(string what, logic condition);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  initial begin
    reset                      = 1'b1;
    cfg_ready                  = 1'b0;
    cfg_change_request         = 1'b0;
    cfg_change_invalidate_meta = 1'b0;
    cfg_change_invalidate_data = 1'b0;
    pipes_busy                 = 1'b0;
    sq_empty                   = 1'b1;
    mb_idle                    = 1'b1;
    load_first_pass            = '0;
    slot_free                  = 5'd16;
    sq_alloc_ready             = 1'b1;
    flush_done                 = 1'b0;
    repeat (2) @(negedge clk);
    reset = 1'b0;
    #1;
    check("nothing before configuration", !load_accept_enable && !store_accept_enable && !binv_enable);

    // First apply after reset
    cfg_change_request         = 1'b1;
    cfg_change_invalidate_meta = 1'b1;
    @(negedge clk);
    #1;
    check("draining", !load_accept_enable && !flush_request);
    @(negedge clk);
    #1;
    check("flush asked", flush_request && flush_invalidate_meta && !flush_data);
    @(negedge clk);
    flush_done = 1'b1;
    @(negedge clk);
    flush_done = 1'b0;
    #1;
    check("back-invalidates off before apply", !binv_enable && !cfg_change_apply && !flush_request);
    @(negedge clk);
    #1;
    check("apply", cfg_change_apply);
    @(negedge clk);
    cfg_change_request         = 1'b0;
    cfg_change_invalidate_meta = 1'b0;
    cfg_ready                  = 1'b1;
    #1;
    check("running", load_accept_enable && store_accept_enable && binv_enable && !cfg_change_apply);

    // Slot credit: 16 free covers 12 in flight plus 4, 15 does not
    load_first_pass = {6'b111111, 6'b111111};
    #1;
    check("credit at full rate", load_accept_enable);
    slot_free = 5'd15;
    #1;
    check("credit short by one", !load_accept_enable && store_accept_enable);
    load_first_pass = {6'b011111, 6'b111111};
    #1;
    check("credit with one fewer load", load_accept_enable);
    sq_alloc_ready = 1'b0;
    #1;
    check("store queue full", !store_accept_enable);
    sq_alloc_ready  = 1'b1;
    load_first_pass = '0;

    // A commit waits for quiet
    @(negedge clk);
    cfg_change_request = 1'b1;
    pipes_busy         = 1'b1;
    #1;
    check("ready falls with the request", !load_accept_enable && !store_accept_enable);
    repeat (3) @(negedge clk);
    check("no flush while busy", !flush_request);
    pipes_busy = 1'b0;
    mb_idle    = 1'b0;
    repeat (2) @(negedge clk);
    check("no flush while misses", !flush_request);
    mb_idle = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check("flush once quiet", flush_request);

    // The request goes away mid-flush, as after a ring reset: finish
    // without apply, and keep serving back-invalidates
    cfg_change_request = 1'b0;
    cfg_ready          = 1'b0;
    @(negedge clk);
    check("flush held until done", flush_request);
    check("back-invalidates served without configuration", binv_enable);
    flush_done = 1'b1;
    @(negedge clk);
    flush_done = 1'b0;
    @(negedge clk);
    check("no apply without request", !cfg_change_apply && !flush_request);

    if (errors == 0) begin
      $display("PASS lsu_quiesce_tb");
    end else begin
      $fatal(1, "FAIL lsu_quiesce_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
