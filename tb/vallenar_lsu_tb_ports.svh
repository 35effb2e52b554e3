// ============================================================================
// vallenar_lsu_tb_ports.svh  --  directed runs of rules at the ports
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  task automatic expect_load(int pipe, logic [47:0] va, logic [39:0] pa, logic [2:0] fault, string what);
    longint      previous;
    logic [63:0] data;
    logic [2:0]  expected;
    model.load_result(va, pa, 2'd3, 1'b0, model.active, data, expected);
    if (expected != fault) begin
      fail($sformatf("%s: the model gives fault %0d for va 0x%0h, the case needs %0d", what, expected, va, fault));
    end
    previous = loads_returned;
    push_load_pa(pipe, va, pa, 2'd3, 1'b0);
    wait_until_quiet(5000);
    if (loads_returned != previous + 1) begin
      fail($sformatf("%s: the load of va 0x%0h did not return", what, va));
    end
    note($sformatf("%s: load of va 0x%0h returned fault %0d as expected", what, va, fault));
  endtask

  // ==========================================================================
  // meta_alias
  // ==========================================================================

  // One physical line as a data line under one asid and as a clean metadata
  // line of another asid. The miss under the second asid must drop the
  // first copy, or a later check reads the stale byte.
  config_t alias_space;

  task automatic alias_data_miss();
    config_t     unchecked;
    logic [47:0] granule_va;
    logic [39:0] meta_pa;

    unchecked  = '{check_enable: 1'b0, base: BASE_B, asid: alias_space.asid ^ 16'h1111};
    granule_va = 48'h1000_6f61_aa60;
    meta_pa    = shadow_address(granule_va, alias_space.base);
    preload_byte(meta_pa, 8'h90);
    expect_load(0, granule_va, 40'h8_ce4e_ea60, FAULT_NONE, "data miss, first check");
    commit(unchecked);
    push_store_op(OP_STORE, 48'ha000_0b0a_aaa6, meta_pa, 2'd0, 64'h00);
    wait_until_quiet(5000);
    commit(alias_space);
    expect_load(1, granule_va, 40'h8_ce4e_ea60, FAULT_UNADDR, "data miss, check after the ordinary store");
  endtask

  // Two asids with one shadow_base
  task automatic alias_meta_miss();
    config_t     shared_base;
    logic [47:0] granule_va;

    shared_base = '{check_enable: 1'b1, base: alias_space.base, asid: 16'h0022};
    granule_va  = 48'h1000_6f61_ea60;
    preload_byte(shadow_address(granule_va, alias_space.base), 8'h90);
    expect_load(1, granule_va, pa_of(granule_va), FAULT_NONE, "metadata miss, first check");
    commit(shared_base);
    push_shadow(granule_va, 2'd0, 64'h00);
    wait_until_quiet(5000);
    commit(alias_space);
    expect_load(0, granule_va, pa_of(granule_va), FAULT_UNADDR, "metadata miss, check after the shadow write");
  endtask

  task automatic run_meta_alias();
    int part;

    part = 0;
    void'($value$plusargs("part=%d", part));
    recover_from_reset();
    alias_space = '{check_enable: 1'b1, base: 28'd0, asid: 16'h0011};
    commit(alias_space);
    if (part == 0 || part == 1) begin
      alias_data_miss();
    end
    if (part == 0 || part == 2) begin
      alias_meta_miss();
    end
    finish_test();
  endtask
