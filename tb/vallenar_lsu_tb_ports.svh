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

  // ==========================================================================
  // binv_request
  // ==========================================================================

  // A store or load miss to a line that the block does not hold, driven at
  // cycle start, and a back-invalidate of that line presented spacing cycles
  // later. With the engine busy, a back-invalidate of a dirty held line is
  // presented one cycle ahead of it, and its answer must carry the line. The L2 model fails any request for the
  // line presented after the acceptance and before the answer's credit.
  task automatic binv_meets_miss(logic [47:0] va, bit store_miss, bit engine_busy, logic [47:0] busy_va,
                                 int spacing);
    line_addr_t line;
    line_addr_t busy_line;
    longint     start;
    longint     previous;
    longint     requested;

    line      = pa_of(va) >> 6;
    busy_line = pa_of(busy_va) >> 6;
    note($sformatf("binv_request: %s miss to line 0x%0h, back-invalidate %0d cycles after it, engine %s",
                   store_miss ? "store" : "load", {line, 6'h0}, spacing, engine_busy ? "busy" : "idle"));
    if (engine_busy) begin
      requested = request_count(busy_line);
      push_store(busy_va + 48'd8, 2'd3, random_word());
      wait_request_seen(busy_line, requested, 2000);
      wait_link_idle(5000);
      cycles(30);
    end
    cycles(10);
    start     = cycle + 12;
    previous  = link.binv_data_answers + link.binv_empty_answers;
    requested = request_count(line);
    if (engine_busy) begin
      link.schedule_binv(busy_line, 1, start + spacing - 1);
    end
    link.schedule_binv(line, 0, start + spacing);
    wait_for_cycle(start);
    if (store_miss) begin
      push_store(va + 48'd8, 2'd3, random_word());
    end else begin
      push_load(0, va, 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    while (link.binv_due.size() != 0) begin
      cycles(1);
    end
    wait_binv_answered(line, 2000);
    wait_request_seen(line, requested, 2000);
    wait_link_idle(5000);
    cycles(30);
    wait_link_idle(5000);
    if (link.binv_data_answers + link.binv_empty_answers != previous + 1 + int'(engine_busy)) begin
      fail($sformatf("binv_request: %0d back-invalidates answered in the case of line 0x%0h, expected %0d",
                     link.binv_data_answers + link.binv_empty_answers - previous, {line, 6'h0},
                     1 + int'(engine_busy)));
    end
  endtask

  localparam int SPACING_NONE = 1000;

  task automatic run_binv_request();
    config_t     unchecked;
    logic [47:0] busy_va;
    int          part;
    int          only_spacing;
    int          cases;

    part         = 0;
    only_spacing = SPACING_NONE;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("spacing=%d", only_spacing));
    recover_from_reset();
    unchecked = '{check_enable: 1'b0, base: BASE_A, asid: 16'h0011};
    commit(unchecked);
    link.binv_request_check    = 1'b1;
    link.fill_delay_min        = 30;
    link.fill_delay_max        = 40;
    busy_va                    = va_at(7, 15, 63, 0);

    // With ready low now and then, a request can stand at the pins when
    // the back-invalidate of its line is taken.
    cases = 0;
    for (int busy = 0; busy < 2; busy++) begin
      if (part != 0 && part != busy + 1) begin
        continue;
      end
      for (int ready = 0; ready < 2; ready++) begin
        link.request_ready_percent = ready == 0 ? 100 : 40;
        for (int spacing = -6; spacing <= 20; spacing++) begin
          if (only_spacing != SPACING_NONE && spacing != only_spacing) begin
            continue;
          end
          for (int kind = 0; kind < 2; kind++) begin
            binv_meets_miss(va_at(cases % 8, 8 + cases / 64, (cases / 8) % 64, 0), kind == 0, busy == 1,
                            busy_va, spacing);
            cases++;
          end
        end
      end
    end
    note($sformatf("binv_request: %0d cases of a miss meeting a back-invalidate of its line, %0d with its request %s",
                   cases, link.binv_early_requests, "already presented at the acceptance"));

    link.fill_delay_min        = 2;
    link.fill_delay_max        = 24;
    link.request_ready_percent = 75;
    finish_test();
  endtask

  // ==========================================================================
  // request_bound
  // ==========================================================================

  // Loads alone to distinct missing data lines, their metadata lines
  // cached, so that every L2 request is a waiting load's. Each region of
  // 1 KB shares one metadata line, which a load of its first line brings
  // in, and the loads go to its other 15 lines.
  task automatic loads_behind_room(int room, int count, logic [47:0] region, int pass_limit);
    logic [47:0] warm[$];
    int          regions;

    regions = (count + 14) / 15;
    for (int r = 0; r < regions; r++) begin
      warm.push_back(region + 48'(1024 * r));
    end
    link.request_room          = 0;
    link.fill_delay_min        = 2;
    link.fill_delay_max        = 24;
    link.request_ready_percent = 100;
    foreach (warm[i]) begin
      push_load(i % 2, warm[i], 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    wait_link_idle(5000);

    link.request_room   = room;
    link.fill_delay_min = 120;
    link.fill_delay_max = 300;
    line_pass_limit     = pass_limit;
    passed_max          = 0;
    order_check         = 1'b1;
    for (int i = 0; i < count; i++) begin
      push_load(i % 2, region + 48'(1024 * (i / 15) + 64 * (1 + i % 15) + 8 * (i % 8)), 2'd3, 1'b0);
    end
    wait_until_quiet(count * link.fill_delay_max / room + LOAD_LIMIT);
    order_check     = 1'b0;
    line_pass_limit = LINE_PASS_BOUND;
    note($sformatf("request_bound: L2 room %0d, %0d loads, at most %0d requests for other lines ahead of a %s",
                   room, count, passed_max, $sformatf("load's own, longest load %0d cycles", latency_max)));
    wait_link_idle(5000);
  endtask

  task automatic run_request_bound();
    int part;

    part = 0;
    void'($value$plusargs("part=%d", part));
    start_run();
    cycle_limit = cycle + 80000;

    if (part == 0 || part == 1) begin
      loads_behind_room(2, 200, 48'h0000_4000_0000, LINE_PASS_BOUND);
    end
    if (part == 0 || part == 2) begin
      latency_max = 0;
      loads_behind_room(1, 100, 48'h0000_5000_0000, 1000);
    end

    link.request_room          = 0;
    link.fill_delay_min        = 2;
    link.fill_delay_max        = 24;
    link.request_ready_percent = 75;
    finish_test();
  endtask

  // ==========================================================================
  // alias_drop
  // ==========================================================================

  // A dirty data copy of a line that a checked load needs as metadata is
  // dropped and waits for a write-back line, while a data miss to the same
  // set lands. The write-back must carry the copy's own bytes.
  task automatic run_alias_drop();
    config_t     unchecked;
    config_t     checked;
    logic [39:0] meta_pa;
    logic [47:0] granule_va;
    logic [47:0] dirty_vas[$];
    line_addr_t  alias_line;
    logic [39:0] miss_pa;
    longint      alias_requests;

    recover_from_reset();
    unchecked  = '{check_enable: 1'b0, base: BASE_A, asid: 16'h0011};
    checked    = '{check_enable: 1'b1, base: BASE_A, asid: 16'h0011};
    meta_pa    = 40'hff_89f7_958c;
    granule_va = {4'h0, 40'(meta_pa - {BASE_A, 12'h000}), 4'h0};
    alias_line = meta_pa[39:6];
    miss_pa    = 40'h2_5cdb_9590;
    if (shadow_address(granule_va, checked.base) != meta_pa || miss_pa[11:6] != meta_pa[11:6]) begin
      fail("alias_drop: the addresses of the case do not meet");
    end

    // Checking off: the metadata byte of the granule is stored as data
    commit(unchecked);
    push_store_op(OP_STORE, {8'h0, meta_pa}, meta_pa, 2'd0, 64'h10);
    wait_until_quiet(5000);

    // Checking on, four more lines in the set, two dirty lines elsewhere
    commit(checked);
    for (int k = 1; k < 5; k++) begin
      push_load(k % 2, va_at(k, 0, int'(meta_pa[11:6]), 0), 2'd3, 1'b0);
    end
    for (int k = 0; k < 2; k++) begin
      dirty_vas.push_back(va_at(k, 1, 40, 0));
      push_load(k, dirty_vas[k], 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    foreach (dirty_vas[k]) begin
      push_store(dirty_vas[k] + 48'd8, 2'd3, random_word());
    end
    wait_until_quiet(5000);
    wait_link_idle(5000);
    cycles(50);

    // Both answers take the four write-back credits, which the L2 then holds
    link.hold_wb_credits_until(cycle + 400);
    foreach (dirty_vas[k]) begin
      link.want_binv(pa_of(dirty_vas[k]) >> 6, 1);
    end
    wait_binv_answered(pa_of(dirty_vas[1]) >> 6, 200);
    cycles(20);
    if (link.wb_credits != 0) begin
      fail($sformatf("alias_drop: %0d write-back credits left after both answers, the case needs none",
                     link.wb_credits));
    end

    // The checked load needs the line as metadata, the data miss fills the set
    alias_requests = request_count(alias_line);
    if (model.store_outcome(OP_STORE, granule_va, pa_of(granule_va), 2'd3, checked) != FAULT_UNADDR) begin
      fail("alias_drop: the stored byte does not make the granule unaddressable");
    end
    push_load_pa(1, granule_va, pa_of(granule_va), 2'd3, 1'b0);
    push_load_gap(0, 2);
    push_load_pa(0, miss_pa, miss_pa, 2'd3, 1'b0);
    wait_until_quiet(5000);
    wait_link_idle(5000);
    if (!model.written.exists(alias_line) || model.written[alias_line] == 0) begin
      fail($sformatf("alias_drop: line 0x%0h was not written back with its stored byte", {alias_line, 6'h0}));
    end
    if (request_count(alias_line) == alias_requests) begin
      fail($sformatf("alias_drop: line 0x%0h was not requested as metadata after its write-back", {alias_line, 6'h0}));
    end

    finish_test();
  endtask
