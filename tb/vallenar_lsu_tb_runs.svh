// ============================================================================
// vallenar_lsu_tb_runs.svh  --  directed runs of the top-level testbench
// ============================================================================

  `include "vallenar_lsu_tb_cases.svh"

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  // Counts accepted operations from the cycle in which every named pipe
  // presents until their queues have run out.
  task automatic measure(input  bit     use_lp0,
                         input  bit     use_lp1,
                         input  bit     use_sp,
                         output int     window,
                         output longint loads,
                         output longint stores);
    longint start;
    do begin
      @(posedge clk);
    end while (!((!use_lp0 || load_busy[0]) && (!use_lp1 || load_busy[1]) && (!use_sp || store_busy)));
    #0.01;
    measured_loads       = 0;
    measured_stores      = 0;
    measured_latency_max = 0;
    window_requests      = 0;
    measuring            = 1'b1;
    start                = cycle;
    do begin
      @(posedge clk);
    end while (!((!use_lp0 || load_queue[0].size() == 0) && (!use_lp1 || load_queue[1].size() == 0)
                 && (!use_sp || store_queue.size() == 0)));
    #0.01;
    measuring = 1'b0;
    window    = int'(cycle - start);
    loads     = measured_loads;
    stores    = measured_stores;
  endtask

  // The L2 hands a line to another requester, which changes it. Only valid
  // while the block holds no copy and no access to the line is in flight.
  // The change waits until the L2 has taken every write-back beat of the
  // line, so that an answer's data cannot land on top of it.
  task automatic external_write(line_addr_t line, line_data_t value);
    int waited;
    bit pending;
    waited = 0;
    do begin
      pending = 1'b0;
      foreach (link.wb_pending[i]) begin
        pending |= link.wb_pending[i].line == line;
      end
      if (pending) begin
        cycles(1);
        waited++;
        if (waited > 3000) begin
          fail($sformatf("write-back of line 0x%0h not credited within 3000 cycles", {line, 6'h0}));
        end
      end
    end while (pending);
    if (link.request_outstanding(line)) begin
      fail("bench changed a line in the L2 while the block was fetching it");
    end
    trace($sformatf("external write line 0x%0h data 0x%0h", {line, 6'h0}, value));
    model.memory.write_line(line, value);
    link.image.write_line(line, value);
    model.versions.delete(line);
    model.written.delete(line);
  endtask

  function automatic line_data_t random_line();
    return {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
  endfunction

  // The flush leaves no copy in the block, so the L2 takes the lines back.
  function automatic void flush_drops_grants(bit with_data);
    line_addr_t lines[$];
    foreach (link.grant_safe[line]) begin
      if (with_data || line[33:30] != 4'h1) begin
        lines.push_back(line);
      end
    end
    foreach (lines[i]) begin
      link.grant_safe.delete(lines[i]);
    end
  endfunction

  task automatic flush_and_forget(bit with_data);
    flush(with_data);
    wait_link_idle(3000);
    flush_drops_grants(with_data);
  endtask

  task automatic wait_binv_answered(line_addr_t line, int limit);
    int waited;
    waited = 0;
    while (link.binv_presenting || link.binv_wanted.size() != 0 || link.binv_owed.exists(line)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("back-invalidate of line 0x%0h not taken and answered within %0d cycles", {line, 6'h0},
                       limit));
      end
    end
  endtask

  task automatic wait_request_seen(line_addr_t line, longint previous, int limit);
    int waited;
    waited = 0;
    while (!requests_by_line.exists(line) || requests_by_line[line] <= previous) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no L2 request for line 0x%0h within %0d cycles", {line, 6'h0}, limit));
      end
    end
  endtask

  // Earliest cycle of the outstanding fill of a line, which must have sent
  // no beat yet.
  function automatic void set_fill_time(line_addr_t line, longint eligible);
    bit found;
    found = 1'b0;
    foreach (link.requests[i]) begin
      if (link.requests[i].line == line) begin
        if (link.requests[i].sent != 2'b00) begin
          fail($sformatf("fill of line 0x%0h already started", {line, 6'h0}));
        end
        link.requests[i].eligible = eligible;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("no outstanding fill of line 0x%0h to time", {line, 6'h0}));
    end
  endfunction

  function automatic longint request_count(line_addr_t line);
    return requests_by_line.exists(line) ? requests_by_line[line] : 0;
  endfunction

  // Isolated misses to one full set whose lines are all dirty, so that each
  // miss writes back exactly its victim. A way is known at the ports only by
  // the chain of lines that pass through it, so each resident line carries
  // the number of its way's chain. Any run of as many misses as the set has
  // ways must replace every way once, so a chain may come round again only
  // after that many misses.
  task automatic check_victim_turns(bit meta, logic [47:0] resident_vas[$], logic [47:0] miss_vas[$],
                                    string what);
    line_addr_t resident[$];
    int         replaced_at[$];
    int         ways;
    int         chain;
    int         waited;
    line_addr_t line;
    longint     previous;

    ways = resident_vas.size();
    foreach (resident_vas[i]) begin
      resident.push_back(meta ? meta_line(resident_vas[i], model.active.base) : pa_of(resident_vas[i]) >> 6);
      replaced_at.push_back(-ways);
    end
    foreach (miss_vas[m]) begin
      line     = meta ? meta_line(miss_vas[m], model.active.base) : pa_of(miss_vas[m]) >> 6;
      previous = request_count(line);
      victim_lines.delete();
      if (meta) begin
        push_shadow(miss_vas[m], 2'd0, 64'h8F);
      end else begin
        push_load(m % 2, miss_vas[m], 2'd3, 1'b0);
      end
      wait_request_seen(line, previous, 2000);
      wait_until_quiet(5000);
      wait_link_idle(5000);
      waited = 0;
      while (link.fill_credits != FILL_CREDITS) begin
        cycles(1);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: fill credits of line 0x%0h not returned", what, {line, 6'h0}));
        end
      end
      if (!meta) begin
        push_store(miss_vas[m] + 48'd8, 2'd3, random_word());
        wait_until_quiet(5000);
      end
      cycles(40);

      if (victim_lines.size() != 1) begin
        fail($sformatf("%s: miss %0d (line 0x%0h) to the full set wrote back %0d lines, expected its one dirty victim",
                       what, m, {line, 6'h0}, victim_lines.size()));
      end
      chain = -1;
      foreach (resident[i]) begin
        if (resident[i] == victim_lines[0]) begin
          chain = i;
        end
      end
      if (chain < 0) begin
        fail($sformatf("%s: miss %0d wrote back line 0x%0h, which is not held in the set", what, m,
                       {victim_lines[0], 6'h0}));
      end
      if (m - replaced_at[chain] < ways) begin
        fail($sformatf("%s: miss %0d replaced line 0x%0h, which miss %0d had put in its way %0d misses before; every one of the %0d ways must be replaced once in %0d misses",
                       what, m, {victim_lines[0], 6'h0}, replaced_at[chain], m - replaced_at[chain], ways, ways));
      end
      resident[chain]    = line;
      replaced_at[chain] = m;
    end
    note($sformatf("%s: %0d isolated misses replaced the %0d ways in turn", what, miss_vas.size(), ways));
  endtask

  // A ring reset in mid-traffic: the clk side drains with the old values and
  // then applies the reset values.
  task automatic ring_reset_in_traffic(real length_ns, bit probe_ring);
    logic [31:0] value;
    bit          served;
    realtime     started;

    model.staged = CONFIG_RESET;
    open_change(CONFIG_RESET);
    random_phase();
    ring_expect_drop = 1'b1;
    started          = $realtime;
    ring_rst_n       = 1'b0;
    if (probe_ring) begin
      ring_cycles(RING_RESET_ENTRY + 1);
      ring_access(1'b0, 4'd0, REG_ID, 32'h0, value, served);
      if (served) begin
        fail("ring packet served while the ring domain is in reset");
      end
    end
    if ($realtime - started < length_ns) begin
      #(length_ns - ($realtime - started));
    end
    ring_rst_n = 1'b1;

    // A packet in the first ring cycle after the release is either dropped
    // whole or served correctly.
    if (probe_ring) begin
      ring_access(1'b0, 4'd0, REG_ID, 32'h0, value, served);
      if (served && value != ID_VALUE) begin
        fail($sformatf("ring read right after ring reset returned 0x%08h", value));
      end
    end
    ring_cycles(4);
    ring_expect_drop = 1'b0;

    wait_configured(200);
    close_change();
    check_active_registers();
    ring_expect(REG_CTRL_STAGE, 32'd1, "CTRL_STAGE after ring reset");
    ring_expect(REG_BASE_STAGE, 32'd0, "BASE_STAGE after ring reset");
    ring_expect(REG_ASID_STAGE, 32'd0, "ASID_STAGE after ring reset");
  endtask

  // ==========================================================================
  // resets
  // ==========================================================================

  task automatic run_resets();
    logic [31:0] value;
    line_addr_t  probe_line;

    start_run();
    random_traffic(400, 70, 60, 10, 4, 2);

    // rst_n alone in mid-traffic with new values staged but not committed:
    // they become active. Dirty lines are lost and the L2 image stands.
    stage_config(config_b);
    probe_line = pa_of(va_at(6, 1, 60, 0)) >> 6;
    fork
      random_traffic(600, 70, 60, 10, 4, 0);
      begin
        cycles(150);
        random_phase();
        fork
          core_reset(real'(RESET_MIN_NS));
          begin
            @(posedge clk);
            @(posedge clk);
            ring_expect(REG_BASE_STAGE, {4'd0, config_b.base}, "BASE_STAGE during rst_n");
            ring_expect(REG_ID, ID_VALUE, "ID during rst_n");
            link.want_binv(probe_line, 2);
          end
        join
      end
    join
    recover_from_reset();
    wait_until_quiet(20000);
    wait_binv_answered(probe_line, 2000);

    // A longer core reset from a quieter state
    random_traffic(200, 50, 50, 10, 4, 2);
    random_phase();
    core_reset(250.0);
    recover_from_reset();
    random_traffic(300, 70, 60, 10, 4, 2);

    // ring_rst_n alone in mid-traffic: the data cache keeps its lines.
    fork
      random_traffic(700, 70, 60, 10, 4, 2);
      begin
        cycles(150);
        ring_reset_in_traffic(real'(RESET_MIN_NS), 1'b1);
      end
    join
    wait_until_quiet(20000);

    commit(config_a);
    random_traffic(300, 70, 60, 10, 4, 2);
    finish_test();
  endtask

  // ==========================================================================
  // reset_cross
  // ==========================================================================

  task automatic check_probe_loads(logic [47:0] probe_va);
    push_load(0, probe_va, 2'd3, 1'b0);
    push_load(1, probe_va + 48'd16, 2'd3, 1'b1);
    wait_until_quiet(5000);
  endtask

  task automatic run_reset_cross();
    logic [47:0] probe_va;
    logic [31:0] value;
    bit          served;
    int          offsets;

    probe_va = va_at(2, 0, 33, 0);

    // The first reset came at the minimum length from the start state.
    recover_from_reset();
    config_a = '{check_enable: 1'b1, base: BASE_A, asid: 16'h0011};
    config_b = '{check_enable: 1'b1, base: BASE_B, asid: 16'h0022};

    // Metadata of the probe granule differs under each base
    commit(config_a);
    push_shadow(probe_va, 2'd0, 64'h00);
    wait_until_quiet(5000);
    commit(config_b);
    push_shadow(probe_va, 2'd0, 64'h84);
    wait_until_quiet(5000);
    commit(config_a);
    check_probe_loads(probe_va);

    // Each reset alone and both together at the minimum length, from a
    // random traffic state
    fork
      random_traffic(300, 70, 60, 10, 4, 2);
      begin
        cycles(120);
        random_phase();
        core_reset(real'(RESET_MIN_NS));
      end
    join
    recover_from_reset();
    check_probe_loads(probe_va);

    fork
      random_traffic(400, 70, 60, 10, 4, 2);
      begin
        cycles(120);
        ring_reset_in_traffic(real'(RESET_MIN_NS), 1'b0);
      end
    join
    wait_until_quiet(20000);
    check_probe_loads(probe_va);

    commit(config_b);
    fork
      random_traffic(300, 70, 60, 10, 4, 2);
      begin
        cycles(120);
        model.staged = CONFIG_RESET;
        random_phase();
        both_resets(real'(RESET_MIN_NS), rng.range(0, 3000) / 1000.0);
      end
    join
    recover_from_reset();
    ring_expect(REG_BASE_STAGE, 32'd0, "BASE_STAGE after both resets");
    check_probe_loads(probe_va);

    // A reset in each clk cycle of a commit crossing between the clocks.
    // The kind rotates, so each kind meets every third clk cycle and every
    // ring_clk phase of the transfer.
    offsets = 84;
    void'($value$plusargs("offsets=%d", offsets));
    for (int k = 0; k < offsets; k++) begin
      config_t next;
      int      kind;
      kind = k % 3;
      next = (k % 2 == 0) ? config_a : config_b;
      stage_config(next);
      if (kind != 0) begin
        model.staged = CONFIG_RESET;
      end
      binv_low_allowance = 2;
      fork
        ring_access(1'b1, 4'd0, REG_COMMIT, 32'd1, value, served);
        begin
          while (!ring_sent) begin
            @(posedge clk);
          end
          cycles(k);
          #(rng.range(0, 800) / 1000.0);
          case (kind)
            0: core_reset(real'(RESET_MIN_NS));
            1: begin
              ring_expect_drop = 1'b1;
              ring_reset(real'(RESET_MIN_NS));
            end
            default: begin
              ring_expect_drop = 1'b1;
              both_resets(real'(RESET_MIN_NS), 0.0);
            end
          endcase
        end
      join
      ring_cycles(5);
      ring_expect_drop = 1'b0;
      if (kind == 1) begin
        model.active = CONFIG_RESET;
        wait_pipes_ready(4000);
        wait_configured(200);
        check_active_registers();
      end else begin
        recover_from_reset();
      end
      binv_low_allowance = 0;
      ring_expect(REG_BASE_STAGE, {4'd0, model.staged.base}, "BASE_STAGE after a reset in a commit");
      check_probe_loads(probe_va);
    end

    commit(config_a);
    random_traffic(200, 70, 60, 10, 4, 2);
    finish_test();
  endtask

  // ==========================================================================
  // credits_zero
  // ==========================================================================

  task automatic run_credits_zero();
    int set;
    int meta_set_pages;

    start_run();
    set = 9;

    // Dirty every way of one set
    for (int k = 0; k < 8; k++) begin
      push_store(va_at(k, 0, set, 8 * k), 2'd3, random_word());
      push_store(va_at(k, 0, set, 8 * ((k + 3) % 8)), 2'd3, random_word());
    end
    wait_until_quiet(20000);
    cycles(100);

    // With no write-back credit coming back, misses to the set evict dirty
    // victims, and loads and stores go back to the victims' lines.
    link.wb_credits_held = 1'b1;
    for (int k = 0; k < 8; k++) begin
      push_load(k % 2, va_at(k, 1, set, 0), 2'd3, 1'b0);
    end
    cycles(60);
    for (int k = 0; k < 8; k++) begin
      push_load(k % 2, va_at(k, 0, set, 8 * k), 2'd3, 1'b0);
      push_store(va_at(k, 0, set, 8 * ((k + 5) % 8)), 2'd3, random_word());
    end

    // Dirty metadata victims in one metadata set
    for (int k = 0; k < 6; k++) begin
      push_shadow(va_at(k, 1, 12, 0), 2'd3, 64'h9090_9090_9090_9090);
    end
    cycles(500);
    if (link.wb_pending.size() > WB_CREDITS) begin
      fail("more write-back beats outstanding than credits");
    end
    note($sformatf("credits held: %0d write-back beats waiting, %0d loads open", link.wb_pending.size(),
                   inflight[0].size() + inflight[1].size()));
    link.release_wb_credits(cycle);
    wait_until_quiet(20000);

    // Misses whose dirty victims wait for a write-back line, then misses to
    // those victims. The clean ways left in the set let a miss to a victim
    // pick its own way at once, so only the victim's pending drop holds its
    // request back until the write-back has been credited.
    for (int trial = 0; trial < 6; trial++) begin
      int victim_set;
      int dirty;
      int misses;
      victim_set = 16 + trial;
      dirty      = 5 + trial % 3;
      misses     = 4 + trial % 4;
      for (int k = 0; k < 8; k++) begin
        push_load(k % 2, va_at(k, 0, victim_set, 0), 2'd3, 1'b0);
      end
      wait_until_quiet(5000);
      for (int k = 0; k < dirty; k++) begin
        push_store(va_at((k + trial) % 8, 0, victim_set, 8 * ((k + 2) % 8)), 2'd3, random_word());
      end
      wait_until_quiet(5000);
      cycles(20);
      link.wb_credits_held = 1'b1;
      for (int k = 0; k < misses; k++) begin
        push_load(k % 2, va_at(k, 1, victim_set, 8), 2'd3, 1'b0);
      end
      cycles(30 + 10 * trial);
      for (int k = 0; k < 8; k++) begin
        push_load(k % 2, va_at(k, 0, victim_set, 8 * ((k + 2 - trial + 8) % 8)), 2'd3, 1'b0);
      end
      cycles(150);
      link.release_wb_credits(cycle);
      wait_until_quiet(5000);
    end

    // A back-invalidate of a dirty victim that is still waiting for a
    // write-back line. Two isolated misses to a full dirty set fill both
    // write-back lines while no credit returns, and a third miss leaves its
    // victim waiting to be copied. The victim is found as the one resident
    // line that no longer hits. Its probe must wait until the victim is in
    // a write-back line, and is then answered without data after the
    // eviction. Answered before the copy, it would give up a line that the
    // eviction then writes back. Each line has its own group, so that every
    // metadata line stays cached in a set of its own.
    begin
      logic [47:0] resident[$];
      logic [47:0] victim_va;
      line_addr_t  victim_line;

      for (int g = 0; g < 11; g++) begin
        push_load(g % 2, va_at(7, g, 24, 0), 2'd3, 1'b0);
      end
      wait_until_quiet(5000);
      for (int g = 0; g < 8; g++) begin
        resident.push_back(va_at(7, g, 30, 0));
        push_load(0, va_at(7, g, 30, 0), 2'd3, 1'b0);
        wait_until_quiet(5000);
        push_store(va_at(7, g, 30, 8), 2'd3, random_word());
        wait_until_quiet(5000);
      end
      wait_link_idle(5000);
      cycles(40);
      link.wb_credits_held = 1'b1;
      for (int g = 8; g < 10; g++) begin
        victim_lines.delete();
        push_load(0, va_at(7, g, 30, 0), 2'd3, 1'b0);
        wait_until_quiet(5000);
        push_store(va_at(7, g, 30, 8), 2'd3, random_word());
        wait_until_quiet(5000);
        cycles(40);
        if (victim_lines.size() != 1) begin
          fail($sformatf("a miss to full dirty set 30 wrote back %0d lines, expected one", victim_lines.size()));
        end
        foreach (resident[i]) begin
          if (pa_of(resident[i]) >> 6 == victim_lines[0]) begin
            resident[i] = va_at(7, g, 30, 0);
          end
        end
      end

      // Four slow misses to empty ways of set 31 hold entries 0 to 3, so
      // that the third miss takes entry 4.
      link.fill_delay_min = 600;
      link.fill_delay_max = 620;
      for (int g = 0; g < 4; g++) begin
        push_load(1, va_at(7, g, 31, 0), 2'd3, 1'b0);
        wait_request_seen(pa_of(va_at(7, g, 31, 0)) >> 6, request_count(pa_of(va_at(7, g, 31, 0)) >> 6), 500);
      end
      link.fill_delay_min = 2;
      link.fill_delay_max = 24;
      push_load(0, va_at(7, 10, 30, 0), 2'd3, 1'b0);
      cycles(60);
      if (inflight[0].size() == 0) begin
        fail("a miss with a dirty victim completed while both write-back lines waited for credits");
      end

      victim_va = '0;
      foreach (resident[i]) begin
        if (victim_va == '0) begin
          push_load(0, resident[i] + 48'd16, 2'd3, 1'b0);
          cycles(30);
          if (inflight[0].size() > 1) begin
            victim_va = resident[i];
          end
        end
      end
      if (victim_va == '0) begin
        fail("every resident line of set 30 still hits after a third miss to the set");
      end
      victim_line = pa_of(victim_va) >> 6;
      note($sformatf("victim 0x%0h of set 30 waits for a write-back line; probing it", {victim_line, 6'h0}));
      link.want_binv(victim_line, 0);
      cycles(100);
      link.release_wb_credits(cycle);
      link.wb_credits_held = 1'b0;
      wait_binv_answered(victim_line, 3000);
      wait_until_quiet(5000);
      wait_link_idle(5000);
    end

    // Again with traffic over many dirty lines
    link.wb_credits_held = 1'b1;
    random_traffic(600, 60, 80, 10, 4, 0);
    cycles(200);
    link.release_wb_credits(cycle);
    random_traffic(300, 60, 60, 10, 4, 0);
    finish_test();
  endtask

  // ==========================================================================
  // full_queues
  // ==========================================================================

  task automatic run_full_queues();
    start_run();
    link.fill_delay_min        = 120;
    link.fill_delay_max        = 250;
    link.request_ready_percent = 40;

    // Loads alone to distinct missing lines, their metadata lines cached, so
    // that every L2 request is a waiting slot's. Each load must see its line
    // requested within the bound of the slots' rotating order.
    for (int k = 0; k < 8; k++) begin
      warm_lines('{va_at(k, 0, 1, 0), va_at(k, 1, 1, 0)});
    end
    order_check = 1'b1;
    for (int i = 0; i < 96; i++) begin
      push_load(i % 2, va_at(i % 8, (i / 8) % 2, 4 + i / 16, 8 * (i % 8)), 2'd3, 1'b0);
    end
    wait_until_quiet(30000);
    order_check = 1'b0;
    note($sformatf("most requests for other lines ahead of a waiting load's own: %0d", passed_max));

    // Back-to-back misses to distinct lines on every pipe
    for (int i = 0; i < 48; i++) begin
      push_load(0, va_at(i % 8, (i / 8) % 2, 10 + i / 16, 8 * (i % 8)), 2'd3, 1'b0);
      push_load(1, va_at(i % 8, (i / 8) % 2, 20 + i / 16, 8 * (i % 8)), 2'd3, 1'b1);
      push_store(va_at(i % 8, (i / 8) % 2, 30 + i / 16, 8 * (i % 8)), 2'd3, random_word());
    end
    wait_until_quiet(30000);
    if (lp_stalled[0] == 0 || lp_stalled[1] == 0 || sp_stalled == 0) begin
      fail($sformatf("the misses did not fill the queues (stalls lp0 %0d, lp1 %0d, sp %0d)", lp_stalled[0],
                     lp_stalled[1], sp_stalled));
    end
    note($sformatf("stalls: lp0 %0d, lp1 %0d, sp %0d", lp_stalled[0], lp_stalled[1], sp_stalled));

    // Many loads merging into few missing lines, and more loads than ids
    for (int i = 0; i < 300; i++) begin
      push_load(i % 2, va_at(i % 3, 1, 40, 8 * (i % 8)), 2'(i % 4), i % 2);
      if (i % 3 == 0) begin
        push_store(va_at(i % 3, 1, 41, 8 * (i % 8)), 2'd3, random_word());
      end
    end
    wait_until_quiet(30000);

    // Loads of one word of a missing line on both pipes, with a store to
    // that word in every cycle. Every waiting slot fills, and each waiting
    // load has stores to its bytes just before and just after it in
    // program order, still queued when it replays.
    link.fill_delay_min = 300;
    link.fill_delay_max = 320;
    for (int r = 0; r < 3; r++) begin
      logic [47:0] word;
      word = va_at(2 * r + 1, 0, 43 + r, 8 * (r + 2));
      for (int i = 0; i < 28; i++) begin
        push_load(0, word, 2'd3, 1'b0);
        push_load(1, word + 48'(4 * (i % 2)), 2'd2, 1'b1);
        push_store(word, 2'd3, random_word());
      end
      wait_until_quiet(30000);
    end

    link.fill_delay_min        = 2;
    link.fill_delay_max        = 24;
    link.request_ready_percent = 75;
    random_traffic(600, 90, 90, 10, 4, 2);
    finish_test();
  endtask

  // ==========================================================================
  // faults
  // ==========================================================================

  task automatic loads_over_granule(logic [47:0] granule_va);
    for (int size = 0; size < 4; size++) begin
      for (int offset = 0; offset < 16; offset += (1 << size)) begin
        push_load((offset / 2) % 2, granule_va + 48'(offset), 2'(size), offset % 3 == 0);
      end
    end
    push_load(0, granule_va + 48'd7, 2'd1, 1'b0);
    push_load(1, granule_va + 48'd5, 2'd2, 1'b1);
    push_load(0, granule_va + 48'd9, 2'd3, 1'b0);
  endtask

  task automatic stores_over_granule(logic [47:0] granule_va);
    push_store(granule_va, 2'd3, random_word());
    push_store(granule_va + 48'd8, 2'd3, random_word());
    push_store(granule_va + 48'd4, 2'd2, random_word());
    push_store(granule_va + 48'd12, 2'd1, random_word());
    push_store(granule_va + 48'd15, 2'd0, random_word());
    push_store(granule_va + 48'd6, 2'd2, random_word());
  endtask

  task automatic run_faults();
    logic [47:0] line0;
    logic [47:0] line1;
    logic [47:0] bad_data;
    logic [47:0] bad_meta;
    logic [47:0] bad_forward;
    int          forward_gaps[6];
    line_addr_t  good_line;
    logic [31:0] value;
    bit          served;
    longint      previous;
    config_t     unchecked;

    start_run();
    forward_gaps = '{2, 3, 8, 9, 30, 31};
    line0    = va_at(0, 0, 7, 0);
    line1    = va_at(0, 0, 8, 0);
    bad_data = va_at(2, 0, 7, 0);
    bad_meta = va_at(1, 0, 7, 0);
    model.poisoned[pa_of(bad_data) >> 6]        = 1'b1;
    model.poisoned[meta_line(bad_meta, BASE_A)] = 1'b1;

    // Metadata: none, invalid, count 8, count 0 / bits 6:5 set, count 31,
    // invalid with a count, count 12
    push_shadow(line0, 2'd2, 64'h0000_0000_8088_0090);
    push_shadow(line1, 2'd2, 64'h0000_0000_8C7F_9FE8);
    push_shadow(line0 + 48'd5, 2'd0, 64'h90);
    push_shadow(bad_data, 2'd1, 64'h0000_0000_0000_0090);
    push_shadow(va_at(0, 0, 9, 96), 2'd2, 64'h9090_9090);
    push_shadow(va_at(0, 0, 9, 112), 2'd0, 64'h90);
    push_shadow(va_at(0, 0, 9, 64), 2'd3, 64'h9090_9090_9090_9090);
    push_shadow(bad_meta, 2'd0, 64'h90);
    push_store_op(2'd2, line0, pa_of(line0), 2'd3, random_word());
    push_store_op(2'd3, line0 + 48'd8, pa_of(line0) + 40'd8, 2'd3, random_word());
    wait_until_quiet(40000);

    // Loads and stores over every kind of granule
    for (int g = 0; g < 4; g++) begin
      loads_over_granule(line0 + 48'(16 * g));
      loads_over_granule(line1 + 48'(16 * g));
    end
    loads_over_granule(bad_data);
    loads_over_granule(bad_data + 48'd16);
    loads_over_granule(bad_meta);
    wait_until_quiet(40000);
    for (int g = 0; g < 4; g++) begin
      stores_over_granule(line0 + 48'(16 * g));
      stores_over_granule(line1 + 48'(16 * g));
    end
    stores_over_granule(bad_data);
    stores_over_granule(bad_meta);
    push_store_op(2'd2, line1, pa_of(line1), 2'd0, random_word());
    push_store_op(2'd3, line1 + 48'd7, pa_of(line1) + 40'd7, 2'd3, random_word());
    wait_until_quiet(40000);
    for (int g = 0; g < 4; g++) begin
      loads_over_granule(line0 + 48'(16 * g));
      loads_over_granule(line1 + 48'(16 * g));
    end
    wait_until_quiet(40000);
    compare_counters();

    // Stores that wait for a metadata line whose fill fails. Back to back
    // and then spaced, they reach every store queue index, and each is
    // dropped with code 4.
    for (int i = 0; i < 96; i++) begin
      push_store(bad_meta + 48'(8 * (i % 2)), 2'(i % 4), random_word());
      if (i >= 48) begin
        push_store_gap(rng.range(1, 6));
      end
    end
    wait_until_quiet(40000);
    push_load(0, bad_meta, 2'd3, 1'b0);
    wait_until_quiet(5000);
    compare_counters();

    // Loads wholly covered by an older passed store whose data line fill
    // fails: the store is dropped, and each load returns code 4 (random at
    // SQ_DEPTH 18, load id 60). The metadata line is cached first, so that
    // the loads would not wait for it.
    bad_forward = va_at(3, 0, 7, 0);
    model.poisoned[pa_of(bad_forward) >> 6] = 1'b1;
    warm_lines('{va_at(3, 0, 6, 0)});
    link.fill_delay_min = 120;
    link.fill_delay_max = 160;
    push_store(bad_forward, 2'd3, random_word());
    foreach (forward_gaps[i]) begin
      push_load_gap(i % 2, forward_gaps[i]);
      push_load(i % 2, bad_forward + 48'(4 * (i % 2)), 2'(i % 3), 1'b0);
    end
    wait_until_quiet(5000);
    link.fill_delay_min = 2;
    link.fill_delay_max = 24;
    compare_counters();

    // Twelve loads wait for one line, taking waiting slots 0 to 11, and a
    // thirteenth waits for another line. The fill of that line fails and
    // ends first, while the first line's fill is held back, and only the
    // thirteenth load returns code 4.
    good_line = pa_of(va_at(4, 0, 7, 0)) >> 6;
    model.poisoned[pa_of(va_at(5, 0, 7, 0)) >> 6] = 1'b1;
    warm_lines('{va_at(4, 0, 6, 0), va_at(5, 0, 6, 0)});
    previous = request_count(good_line);
    push_load(0, va_at(4, 0, 7, 8), 2'd3, 1'b0);
    wait_request_seen(good_line, previous, 2000);
    set_fill_time(good_line, 64'h7FFF_FFFF_FFFF_FFFF);
    for (int i = 1; i < 12; i++) begin
      push_load(i % 2, va_at(4, 0, 7, 8 * (i % 8)), 2'd3, 1'b0);
    end
    while (!pipes_idle()) begin
      cycles(1);
    end
    cycles(20);
    previous = request_count(pa_of(va_at(5, 0, 7, 0)) >> 6);
    push_load(1, va_at(5, 0, 7, 16), 2'd3, 1'b0);
    wait_request_seen(pa_of(va_at(5, 0, 7, 0)) >> 6, previous, 2000);
    while (link.request_outstanding(pa_of(va_at(5, 0, 7, 0)) >> 6)) begin
      cycles(1);
    end
    cycles(40);
    set_fill_time(good_line, cycle);
    wait_until_quiet(5000);
    compare_counters();

    failed_checks_on_bad_line(bad_data);

    // A write clears a counter
    for (int i = 0; i < COUNTERS; i++) begin
      ring_write(REG_FAULT_FIRST + 8'(4 * i), 32'hFFFF_FFFF);
      model.fault_count[i] = 0;
    end
    compare_counters();

    // Ring node: forwarding without service, unmapped and read-only registers
    ring_access(1'b0, 4'd3, REG_ID, 32'h1234_5678, value, served);
    if (!served) begin
      fail("ring packet with a hop count of 3 was not forwarded");
    end
    ring_access(1'b1, 4'd1, REG_BASE_STAGE, 32'h0ABC_DEF0, value, served);
    ring_expect(REG_BASE_STAGE, {4'd0, model.staged.base}, "BASE_STAGE after a write for another node");
    ring_expect(8'h80, 32'd0, "unmapped register");
    ring_write(8'h80, 32'h5555_AAAA);
    ring_expect(8'h80, 32'd0, "unmapped register after a write");
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_expect(REG_ID | 8'h03, ID_VALUE, "ID at a byte offset");

    // A shadow write followed at once by a store to its granule
    push_shadow(line0 + 48'd48, 2'd0, 64'h00);
    push_store(line0 + 48'd48, 2'd3, random_word());
    push_shadow(line0 + 48'd48, 2'd0, 64'h90);
    push_store(line0 + 48'd56, 2'd3, random_word());
    wait_until_quiet(5000);
    compare_counters();

    // Checking disabled: no codes 1 and 2, and no metadata fetch
    unchecked = '{check_enable: 1'b0, base: BASE_A, asid: 16'h0011};
    commit(unchecked);
    previous = request_count(meta_line(bad_meta, BASE_A));
    for (int g = 0; g < 4; g++) begin
      loads_over_granule(line0 + 48'(16 * g));
    end
    loads_over_granule(bad_data);
    loads_over_granule(bad_meta);
    loads_over_granule(va_at(7, 1, 50, 32));
    stores_over_granule(line0 + 48'd16);
    stores_over_granule(bad_meta);
    push_shadow(line0 + 48'd16, 2'd0, 64'h00);
    push_shadow(line0 + 48'd96, 2'd2, 64'h0);
    wait_until_quiet(40000);
    if (request_count(meta_line(bad_meta, BASE_A)) != previous) begin
      fail("a metadata line was fetched for a load or store while checking was disabled");
    end
    if (request_count(meta_line(va_at(7, 1, 50, 32), BASE_A)) != 0) begin
      fail("a metadata line was fetched for a load while checking was disabled");
    end

    commit(config_a);
    for (int g = 0; g < 4; g++) begin
      loads_over_granule(line0 + 48'(16 * g));
    end
    stores_over_granule(line0 + 48'd32);
    wait_until_quiet(40000);
    finish_test();
  endtask

  // ==========================================================================
  // ring_traffic
  // ==========================================================================

  bit traffic_hold;

  task automatic background_traffic(int count);
    repeat (count) begin
      if (!traffic_hold) begin
        random_traffic_step(60, 50, 10, 4);
        if (rng.chance(2) && link.binv_wanted.size() < 2) begin
          link.want_binv(pa_of(random_va(4)) >> 6, 0);
        end
      end
      cycles(1);
    end
  endtask

  task automatic ring_activity();
    logic [31:0] value;
    bit          served;
    logic [47:0] shadow_va;
    logic [47:0] miss_va;

    cycles(300);
    ring_expect(REG_ID, ID_VALUE, "ID");
    for (int i = 0; i < 8; i++) begin
      ring_read(REG_FAULT_FIRST + 8'(4 * (i % COUNTERS)), value);
      ring_read(REG_STATUS, value);
      if (value[0] != 1'b1) begin
        fail("STATUS shows the clk side not configured during traffic");
      end
      ring_access(1'b0, 4'(rng.range(1, 15)), REG_CTRL, 32'hCAFE_0000 + i, value, served);
      check_active_registers();
    end

    // Staged writes alone change nothing
    ring_write(REG_BASE_STAGE, {4'd0, BASE_B});
    ring_write(REG_ASID_STAGE, 32'h0000_0077);
    cycles(200);
    check_active_registers();
    stage_config(model.active);

    flush(1'b0);
    cycles(200);
    flush(1'b1);
    cycles(200);

    commit(config_b);
    cycles(300);

    // A second COMMIT while the first is busy is ignored: the values staged
    // in between wait for the next commit. Slow fills keep the first one
    // draining while the second arrives.
    traffic_hold = 1'b1;
    wait_until_quiet(20000);
    link.fill_delay_min = 300;
    link.fill_delay_max = 320;
    push_load(0, va_at(5, 1, 57, 0), 2'd3, 1'b0);
    push_load(1, va_at(6, 1, 57, 0), 2'd3, 1'b0);
    while (!pipes_idle()) begin
      cycles(1);
    end
    stage_config(config_a);
    open_change(config_a);
    binv_low_allowance = 2;
    ring_write(REG_COMMIT, 32'd1);
    ring_write(REG_ASID_STAGE, 32'h0000_0033);
    ring_expect(REG_COMMIT, 32'd1, "COMMIT busy while its drain waits for fills");
    ring_write(REG_COMMIT, 32'd1);
    poll_clear(REG_COMMIT, 32'd1, 400, "commit");
    wait_configured(50);
    close_change();
    check_active_registers();
    ring_expect(REG_ASID_STAGE, 32'h0000_0033, "ASID_STAGE after an ignored commit");
    stage_config(model.active);
    link.fill_delay_min = 2;
    link.fill_delay_max = 24;
    traffic_hold = 1'b0;
    cycles(200);

    // Commit with queued shadow writes and a pending metadata miss. The
    // shadow writes go to a metadata line not yet cached, and the fills
    // are slowed so that they are still queued when the commit arrives.
    traffic_hold = 1'b1;
    wait_until_quiet(20000);
    link.fill_delay_min = 150;
    link.fill_delay_max = 200;
    shadow_va = va_at(7, 1, 52, 0);
    miss_va   = va_at(6, 1, 56, 0);
    push_shadow(shadow_va, 2'd2, 64'h0000_0000_0088_0090);
    push_shadow(shadow_va + 48'd64, 2'd1, 64'h0000_0000_0000_9090);
    push_load(0, miss_va, 2'd3, 1'b0);
    push_load(1, miss_va + 48'd16, 2'd3, 1'b0);
    while (!pipes_idle()) begin
      cycles(1);
    end
    link.want_binv(pa_of(va_at(1, 0, 3, 0)) >> 6, 0);
    link.want_binv(pa_of(va_at(2, 0, 22, 0)) >> 6, 0);
    traffic_hold = 1'b0;
    commit(config_a);
    link.fill_delay_min = 2;
    link.fill_delay_max = 24;
    cycles(200);

    // The shadow writes landed under the old base and are seen again
    // under it.
    traffic_hold = 1'b1;
    wait_until_quiet(20000);
    traffic_hold = 1'b0;
    commit(config_b);
    for (int i = 0; i < 8; i++) begin
      push_load(i % 2, shadow_va + 48'(16 * i), 2'd3, 1'b0);
    end
    cycles(300);
    commit(config_a);
    for (int i = 0; i < 8; i++) begin
      push_load(i % 2, shadow_va + 48'(16 * i), 2'd2, 1'b1);
    end
    cycles(200);
  endtask

  task automatic run_ring_traffic();
    start_run();
    traffic_hold = 1'b0;
    fork
      background_traffic(6000);
      ring_activity();
    join
    if (binv_taken_in_change == 0) begin
      fail("no back-invalidate was taken during a configuration change");
    end
    note($sformatf("%0d configuration changes, %0d back-invalidates taken during them", change_windows,
                   binv_taken_in_change));
    finish_test();
  endtask

  // ==========================================================================
  // conflicts
  // ==========================================================================

  task automatic run_conflicts();
    logic [47:0] lines[$];
    line_addr_t  held_line;
    longint      held_requests;
    int          window;
    longint      loads;
    longint      stores;
    longint      total;
    real         rate;

    start_run();
    lines = '{va_at(0, 0, 12, 0), va_at(1, 0, 12, 0), va_at(2, 0, 20, 0), va_at(3, 0, 21, 0),
              va_at(4, 0, 30, 0), va_at(5, 0, 31, 0), va_at(6, 0, 13, 0)};
    warm_lines(lines);
    cycles(50);

    // Same bank and row on all three pipes: lp0 and lp1 read one word,
    // the store goes to another page in the same data and metadata rows.
    for (int c = 0; c < 400; c++) begin
      int w;
      w = (c / 10) % 8;
      push_load(0, va_at(0, 0, 12, 8 * w), 2'd3, 1'b0);
      push_load(1, va_at(0, 0, 12, 8 * w + 4), 2'd2, 1'b1);
      push_store(va_at(1, 0, 12, 8 * ((w + 3) % 8)), 2'd3, random_word());
    end
    exact_latency = 1'b1;
    measure(1'b1, 1'b1, 1'b1, window, loads, stores);
    wait_until_quiet(5000);
    exact_latency = 1'b0;
    rate = real'(loads + stores) / real'(window);
    $display("FIGURE shared_row_accesses_per_cycle %0.3f", rate);
    if (latency_misses != 0) begin
      fail($sformatf("%s (%0d such loads)", latency_message, latency_misses));
    end
    if (rate < 2.9) begin
      fail($sformatf("requests to one bank and row gave %0.3f accesses a cycle, not 3", rate));
    end

    // Same bank, different rows, for data and then metadata: one loses and
    // replays.
    for (int c = 0; c < 200; c++) begin
      push_load(0, va_at(2, 0, 20, 24), 2'd3, 1'b0);
      push_load(1, va_at(3, 0, 21, 24), 2'd3, 1'b0);
    end
    measure(1'b1, 1'b1, 1'b0, window, loads, stores);
    wait_until_quiet(5000);
    $display("FIGURE different_row_loads_per_cycle %0.3f", real'(loads) / real'(window));
    for (int c = 0; c < 200; c++) begin
      push_load(0, va_at(0, 0, 12, 8 * (c % 8)), 2'd3, 1'b0);
      push_load(1, va_at(6, 0, 13, 8 * ((c + 4) % 8)), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);

    // One pair alone: the loser replays after the retry delay
    cycles(20);
    push_load(0, va_at(2, 0, 20, 16), 2'd3, 1'b0);
    push_load(1, va_at(3, 0, 21, 16), 2'd3, 1'b0);
    wait_until_quiet(5000);
    if (last_latency[0] != HIT_LATENCY || last_latency[1] != 18) begin
      fail($sformatf("a bank conflict alone took %0d and %0d cycles, not %0d and 18", last_latency[0],
                     last_latency[1], HIT_LATENCY));
    end

    // The same with waiting slots 0 to 11 taken by loads of a line whose
    // fill is held back, so that the loser waits in slot 12
    held_line = pa_of(va_at(6, 0, 14, 0)) >> 6;
    held_requests = request_count(held_line);
    push_load(0, va_at(6, 0, 14, 0), 2'd3, 1'b0);
    wait_request_seen(held_line, held_requests, 2000);
    set_fill_time(held_line, 64'h7FFF_FFFF_FFFF_FFFF);
    for (int i = 1; i < 12; i++) begin
      push_load(i % 2, va_at(6, 0, 14, 8 * (i % 8)), 2'd3, 1'b0);
    end
    while (!pipes_idle()) begin
      cycles(1);
    end
    cycles(20);
    push_load(0, va_at(2, 0, 20, 8), 2'd3, 1'b0);
    push_load(1, va_at(3, 0, 21, 8), 2'd3, 1'b0);
    while (!pipes_idle() || inflight[0].size() + inflight[1].size() > 12) begin
      cycles(1);
    end
    cycles(40);
    if (last_latency[0] != HIT_LATENCY || last_latency[1] != 17) begin
      fail($sformatf("a bank conflict beside twelve waiting loads took %0d and %0d cycles, not %0d and 17",
                     last_latency[0], last_latency[1], HIT_LATENCY));
    end
    set_fill_time(held_line, cycle);
    wait_until_quiet(5000);

    // Byte stores to one word, one a cycle
    for (int c = 0; c < 400; c++) begin
      push_store(va_at(6, 0, 13, 16 + c % 8), 2'd0, random_word());
    end
    measure(1'b0, 1'b0, 1'b1, window, loads, stores);
    wait_until_quiet(5000);
    rate = real'(stores) / real'(window);
    $display("FIGURE byte_store_drain_per_cycle %0.3f", rate);
    if (rate < 0.95) begin
      fail($sformatf("byte stores to one word drained at %0.3f a cycle, not 1", rate));
    end
    push_load(0, va_at(6, 0, 13, 16), 2'd3, 1'b0);
    wait_until_quiet(2000);

    // Byte stores that write each byte of 24 words once, in a shuffled
    // order, so that a store that the drain loses or applies at another
    // queue index stays visible. Gaps move the combined runs across the
    // queue indices.
    for (int w = 0; w < 24; w++) begin
      logic [47:0] word;
      int          order [8];
      word = (w < 8) ? va_at(6, 0, 13, 8 * w) : va_at(w / 8 - 1, 0, 12, 8 * (w % 8));
      foreach (order[b]) begin
        order[b] = b;
      end
      for (int b = 7; b > 0; b--) begin
        int pick;
        int held;
        pick        = rng.range(0, b);
        held        = order[b];
        order[b]    = order[pick];
        order[pick] = held;
      end
      foreach (order[b]) begin
        push_store(word + 48'(order[b]), 2'd0, random_word());
        if (rng.chance(10)) begin
          push_store_gap(1);
        end
      end
    end
    wait_until_quiet(5000);
    for (int w = 0; w < 24; w++) begin
      push_load(w % 2, (w < 8) ? va_at(6, 0, 13, 8 * w) : va_at(w / 8 - 1, 0, 12, 8 * (w % 8)), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);

    // Loads hold a bank on one row while stores queue for another row of
    // it; the drain must still get through.
    for (int c = 0; c < 300; c++) begin
      push_load(0, va_at(4, 0, 30, 40), 2'd3, 1'b0);
      push_load(1, va_at(4, 0, 30, 44), 2'd2, 1'b0);
      if (c < 100) begin
        push_store(va_at(5, 0, 31, 40), 2'd3, random_word());
      end
    end
    stores = stores_accepted;
    measure(1'b1, 1'b1, 1'b0, window, loads, total);
    stores = stores_accepted - stores;
    wait_until_quiet(5000);
    $display("FIGURE starved_drain_stores_per_cycle %0.3f", real'(stores) / real'(window));
    // A drain that has waited DRAIN_AGE cycles wins, and a read-modify-write
    // holds its macro two cycles, so at least one store in DRAIN_AGE + 2
    // cycles gets through.
    if (stores < window / (DRAIN_AGE + 2)) begin
      fail($sformatf("only %0d stores were taken in %0d cycles while loads held their bank", stores, window));
    end
    push_load(0, va_at(5, 0, 31, 40), 2'd3, 1'b0);
    wait_until_quiet(2000);

    // A run of stores to one word forms behind a drain that loads of
    // another row of the bank hold back, and a load of the word that loses
    // the bank to the same loads waits in slot 4 among the stores. Slots 0
    // to 3 hold loads of a line whose fill is held back. No store younger
    // than the load may drain before the load completes, so the load
    // returns the old byte in lane 7, which only the last two stores
    // write. The trials take 6 to 8 stores ahead of those two and move the
    // load by a cycle each, so that across the trials the first younger
    // store takes most positions of an eight-entry drain plan.
    begin
      logic [47:0] word_va;
      logic [47:0] other_va;
      logic [47:0] row_va;
      for (int trial = 0; trial < 24; trial++) begin
        held_line = pa_of(va_at(trial % 8, 3, 15 + trial / 8, 0)) >> 6;
        word_va   = va_at(1, 4 + trial % 8, 40 + trial / 8, 16);
        other_va  = va_at(0, 4 + trial % 8, 40 + trial / 8, 16);
        row_va    = va_at(7, 4 + trial % 8, 43, 16);
        warm_lines('{word_va, other_va, row_va});
        held_requests = request_count(held_line);
        push_load(0, va_at(trial % 8, 3, 15 + trial / 8, 0), 2'd3, 1'b0);
        wait_request_seen(held_line, held_requests, 2000);
        set_fill_time(held_line, 64'h7FFF_FFFF_FFFF_FFFF);
        for (int i = 1; i < 4; i++) begin
          push_load(i % 2, va_at(trial % 8, 3, 15 + trial / 8, 8 * i), 2'd3, 1'b0);
        end
        while (!pipes_idle()) begin
          cycles(1);
        end
        cycles(20);
        for (int c = 0; c < 90; c++) begin
          push_load(0, row_va, 2'd3, 1'b0);
        end
        cycles(4);
        push_store(other_va, 2'd3, random_word());
        for (int b = 0; b < 6 + trial / 8; b++) begin
          push_store(word_va + 48'(b % 7), 2'd0, random_word());
        end
        push_store(word_va + 48'd7, 2'd0, random_word());
        push_store(word_va + 48'd7, 2'd0, random_word());
        push_load_gap(1, 5 + trial % 8);
        push_load(1, word_va, 2'd3, 1'b0);
        while (!pipes_idle()) begin
          cycles(1);
        end
        cycles(40);
        set_fill_time(held_line, cycle);
        wait_until_quiet(5000);
      end
    end

    write_back_read_loads();

    random_traffic(400, 80, 80, 10, 2, 0);
    finish_test();
  endtask

  // ==========================================================================
  // miss_order
  // ==========================================================================

  task automatic run_miss_order();
    logic [47:0] x;
    logic [47:0] y;
    logic [47:0] z;
    logic [47:0] lines[$];
    logic [47:0] alias_va;
    logic [39:0] meta_pa;
    logic [47:0] misses[$];
    line_addr_t  line;

    start_run();
    link.fill_delay_min = 60;
    link.fill_delay_max = 80;

    // A missing load, then a younger store to its bytes: next cycle and
    // same cycle
    x = va_at(4, 1, 44, 0);
    push_load(0, x, 2'd3, 1'b0);
    push_store_gap(1);
    push_store(x, 2'd3, random_word());
    push_load(1, x + 48'd8, 2'd3, 1'b0);
    push_store(x + 48'd8, 2'd2, random_word());
    wait_until_quiet(5000);
    push_load(0, x, 2'd3, 1'b0);
    push_load(1, x + 48'd8, 2'd3, 1'b0);
    wait_until_quiet(5000);

    // A load waits for an older store to its word, which is still being
    // checked, and a younger store to the same bytes follows at once. The
    // younger store passes first in the drain order's reach but must not
    // drain until the load is done, with its line and metadata cached.
    warm_lines('{va_at(4, 1, 48, 0)});
    for (int i = 0; i < 4; i++) begin
      x = va_at(4, 1, 48, 8 * i);
      push_store(x, 2'd3, random_word());
      push_load_gap(i % 2, 1);
      push_load(i % 2, x + 48'(2 * (i % 2)), 2'(1 + (i % 2)), 1'b0);
      push_store(x, 2'd3, random_word());
      push_store_gap(12);
      wait_until_quiet(5000);
    end

    // A missing load, then a younger shadow write to its granule
    y = va_at(5, 1, 44, 32);
    push_load(0, y, 2'd3, 1'b1);
    push_shadow(y, 2'd0, 64'h00);
    push_load(1, y + 48'd16, 2'd2, 1'b0);
    push_store_gap(2);
    push_shadow(y + 48'd16, 2'd0, 64'h82);
    wait_until_quiet(5000);
    push_load(0, y, 2'd3, 1'b0);
    push_load(1, y + 48'd16, 2'd2, 1'b0);
    wait_until_quiet(5000);

    // A metadata miss with the data line cached, then a younger shadow
    // write to its granule
    z = va_at(6, 1, 45, 0);
    push_load(0, z, 2'd3, 1'b0);
    wait_until_quiet(5000);
    flush_and_forget(1'b0);
    push_load(0, z + 48'd16, 2'd3, 1'b0);
    push_shadow(z + 48'd16, 2'd0, 64'h00);
    push_store(z + 48'd16, 2'd3, random_word());
    wait_until_quiet(5000);
    push_load(1, z + 48'd16, 2'd3, 1'b0);
    wait_until_quiet(5000);

    // A miss picks a victim in a full set; stores and loads go to every old
    // line at once, and a second miss goes to the set.
    link.fill_delay_min = 2;
    link.fill_delay_max = 10;
    for (int k = 0; k < 8; k++) begin
      lines.push_back(va_at(k, 0, 46, 0));
    end
    warm_lines(lines);
    for (int k = 0; k < 8; k++) begin
      push_store(va_at(k, 0, 46, 8 * k), 2'd3, random_word());
    end
    wait_until_quiet(5000);
    link.fill_delay_min = 80;
    link.fill_delay_max = 100;
    push_load(0, va_at(0, 1, 46, 0), 2'd3, 1'b0);
    for (int k = 0; k < 8; k++) begin
      push_store(va_at(k, 0, 46, 8 * ((k + 1) % 8)), 2'd3, random_word());
      push_load(1, va_at(k, 0, 46, 8 * ((k + 1) % 8)), 2'd3, 1'b0);
      push_load(0, va_at(k, 0, 46, 8 * k), 2'd3, 1'b0);
    end
    push_load(1, va_at(1, 1, 46, 0), 2'd3, 1'b0);
    wait_until_quiet(10000);

    // Five metadata lines in one metadata set with slow fills
    for (int k = 0; k < 5; k++) begin
      push_shadow(va_at(k, 1, 14, 16), 2'd0, 64'h8C);
      push_load(k % 2, va_at(k, 1, 14, 16), 2'd3, 1'b0);
    end
    wait_until_quiet(10000);
    for (int k = 0; k < 5; k++) begin
      push_load(k % 2, va_at(k, 1, 14, 16), 2'd2, 1'b0);
    end
    wait_until_quiet(10000);

    // A shadow write followed at once by a store or a load to the granule
    link.fill_delay_min = 2;
    link.fill_delay_max = 10;
    x = va_at(3, 0, 47, 0);
    push_load(0, x, 2'd3, 1'b0);
    wait_until_quiet(5000);
    push_shadow(x, 2'd0, 64'h00);
    push_store(x, 2'd3, random_word());
    push_shadow(x + 48'd16, 2'd0, 64'h88);
    push_store(x + 48'd16, 2'd3, random_word());
    push_store(x + 48'd24, 2'd3, random_word());
    push_shadow(x + 48'd32, 2'd0, 64'h00);
    push_load(0, x + 48'd32, 2'd3, 1'b0);
    push_store_gap(1);
    push_shadow(x + 48'd48, 2'd0, 64'h84);
    push_load_gap(1, 1);
    push_load(1, x + 48'd48, 2'd3, 1'b0);
    wait_until_quiet(5000);
    for (int g = 0; g < 4; g++) begin
      push_load(g % 2, x + 48'(16 * g), 2'd3, 1'b0);
      push_load(g % 2, x + 48'(16 * g + 8), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);

    // Shadow memory cleared with ordinary stores while checking is off,
    // with its line cached as metadata. The commits order the stores
    // against the checks, and the two caches must not keep two copies.
    z        = va_at(2, 1, 48, 0);
    meta_pa  = shadow_address(z, model.active.base);
    alias_va = {4'h0, 8'h00, 4'h0, 16'h0900, meta_pa[11:0]};
    push_load(0, z, 2'd3, 1'b0);
    push_shadow(z + 48'd16, 2'd0, 64'h88);
    wait_until_quiet(5000);
    commit('{check_enable: 1'b0, base: model.active.base, asid: model.active.asid});
    push_store_op(OP_STORE, alias_va, meta_pa, 2'd0, 64'h00);
    push_store_op(OP_STORE, alias_va + 48'd2, meta_pa + 40'd2, 2'd0, 64'h81);
    push_load_pa(1, alias_va, meta_pa, 2'd3, 1'b0);
    wait_until_quiet(5000);
    commit(config_a);
    push_load(0, z, 2'd3, 1'b0);
    push_load(1, z + 48'd16, 2'd3, 1'b0);
    push_load(0, z + 48'd32, 2'd3, 1'b0);
    push_load(1, z + 48'd32, 2'd0, 1'b1);
    wait_until_quiet(5000);
    push_shadow(z + 48'd48, 2'd0, 64'h8F);
    wait_until_quiet(5000);
    flush(1'b0);
    push_load_pa(0, alias_va, meta_pa, 2'd3, 1'b0);
    push_load(1, z + 48'd48, 2'd3, 1'b0);
    wait_until_quiet(5000);

    // The L2 counts fill credits ten cycles late while it takes write-backs
    // at once: a dirty line is evicted before the L2 has counted the credit
    // of its last fill beat.
    link.fill_credit_delay = 10;
    link.fill_delay_min    = 2;
    link.fill_delay_max    = 10;
    x = va_at(0, 0, 62, 0);
    push_load(0, x, 2'd3, 1'b0);
    push_store(x + 48'd8, 2'd3, random_word());
    push_load_gap(1, 4);
    for (int k = 1; k < 9; k++) begin
      push_load(1, va_at(k, 0, 62, 0), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    push_load(0, x + 48'd8, 2'd3, 1'b0);
    wait_until_quiet(5000);
    link.fill_credit_delay = 0;

    // A metadata line that is its own data line: a load misses both caches
    // on one physical line.
    begin
      logic [47:0] self_va;
      logic [39:0] self_pa;
      logic [27:0] self_base;
      self_va   = {4'h0, 8'h00, 4'h0, 16'h0120, 4'hF, 6'h3F, 6'h08};
      self_pa   = pa_of(self_va);
      self_base = self_pa[39:12] - self_va[43:16];
      if (shadow_address(self_va, self_base) >> 6 != self_pa >> 6) begin
        fail("bench chose a base that does not put the metadata line on the data line");
      end
      commit('{check_enable: 1'b1, base: self_base, asid: 16'h0044});
      push_load(0, self_va, 2'd3, 1'b0);
      push_load(1, self_va + 48'd16, 2'd2, 1'b1);
      push_load(0, self_va + 48'd40, 2'd1, 1'b0);
      wait_until_quiet(5000);
      push_load(1, self_va + 48'd8, 2'd3, 1'b0);
      wait_until_quiet(5000);
      commit(config_a);
    end

    // A victim picked while a store drains into its way: every way of a full
    // set gets a store, and misses to new lines of the set follow at each
    // offset from 0 to 9 cycles.
    lines.delete();
    for (int k = 0; k < 8; k++) begin
      lines.push_back(va_at(k, 0, 63, 0));
    end
    warm_lines(lines);
    for (int offset = 0; offset < 10; offset++) begin
      int old_group;
      old_group = offset % 2;
      for (int k = 0; k < 8; k++) begin
        push_store(va_at(k, old_group, 63, 8 * ((k + offset) % 8)), 2'd3, random_word());
      end
      push_load_gap(0, offset + 1);
      push_load_gap(1, offset + 1);
      for (int k = 0; k < 8; k++) begin
        push_load(k % 2, va_at(k, 1 - old_group, 63, 8 * k), 2'd3, 1'b0);
      end
      wait_until_quiet(5000);
    end
    for (int k = 0; k < 8; k++) begin
      push_load(k % 2, va_at(k, 0, 63, 8 * ((k + 8) % 8)), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);

    // A byte store and then an 8-byte load of its word, both missing: the
    // load's slot takes the word from the fill and the store may drain
    // before the replay.
    for (int gap = 0; gap < 4; gap++) begin
      x = va_at(gap, 1, 59, 24);
      push_store(x, 2'd0, random_word());
      push_load_gap(0, gap + 1);
      push_load(0, x, 2'd3, 1'b1);
      wait_until_quiet(5000);
    end

    // A store whose metadata line misses, and a load of its bytes one cycle
    // later; then the same with the granule unaddressable.
    x = va_at(1, 0, 58, 0);
    push_load(0, x, 2'd3, 1'b0);
    push_shadow(x + 48'd16, 2'd0, 64'h00);
    wait_until_quiet(5000);
    flush_and_forget(1'b0);
    push_store(x + 48'd8, 2'd3, random_word());
    push_load_gap(1, 1);
    push_load(1, x + 48'd8, 2'd3, 1'b0);
    wait_until_quiet(5000);
    flush_and_forget(1'b0);
    push_store(x + 48'd16, 2'd3, random_word());
    push_load_gap(1, 1);
    push_load(1, x + 48'd16, 2'd3, 1'b0);
    wait_until_quiet(5000);

    // Two loads wait on a slow line while the queue laps their mark twice,
    // then a younger shadow write and store to their granule and bytes stay
    // queued behind them. A mark's value recurs every two laps, so each pass
    // puts the tail back on it for a band of depths: 17 to 22, 23 to 28,
    // 29 to 34 and 35 to 40.
    link.fill_delay_min = 200;
    link.fill_delay_max = 220;
    lines.delete();
    for (int k = 0; k < 4; k++) begin
      lines.push_back(va_at(k, 2, 41, 0));
    end
    warm_lines(lines);
    for (int pass = 0; pass < 4; pass++) begin
      int fillers;
      fillers = 33 + 12 * pass;
      x       = va_at(pass, 3, 42, 0);
      push_load(0, x, 2'd3, 1'b0);
      push_load(1, x + 48'd16, 2'd3, 1'b0);
      while (!pipes_idle()) begin
        cycles(1);
      end
      cycles(2);
      for (int k = 0; k < fillers - 1; k++) begin
        push_store(va_at(k % 4, 2, 41, 8 * ((k / 4) % 8)), 2'd3, random_word());
      end
      push_shadow(x + 48'd16, 2'd0, 64'h00);
      push_store(x, 2'd3, random_word());
      for (int k = 0; k < 10; k++) begin
        push_store(va_at(k % 4, 2, 41, 8 * (k % 8)), 2'd3, random_word());
      end
      wait_until_quiet(5000);
      push_load(0, x, 2'd3, 1'b0);
      push_load(1, x + 48'd16, 2'd3, 1'b0);
      wait_until_quiet(5000);
    end
    link.fill_delay_min = 2;
    link.fill_delay_max = 10;

    // Victims in turn: after a flush, eight dirty lines fill data set 62,
    // with their metadata cached, and sixteen isolated misses follow. Then
    // four dirty lines fill metadata set 36 by shadow writes, and sixteen
    // isolated shadow-write misses follow, with no data miss between.
    wait_until_quiet(5000);
    flush(1'b1);
    for (int g = 0; g < 16; g++) begin
      push_load(g % 2, va_at(7, g, 50, 0), 2'd3, 1'b0);
      push_load(g % 2, va_at(6, g, 50, 0), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    lines.delete();
    for (int g = 0; g < 8; g++) begin
      lines.push_back(va_at(7, g, 62, 0));
      push_load(0, va_at(7, g, 62, 0), 2'd3, 1'b0);
      wait_until_quiet(5000);
      push_store(va_at(7, g, 62, 8), 2'd3, random_word());
      wait_until_quiet(5000);
    end
    wait_link_idle(5000);
    cycles(40);
    misses.delete();
    for (int g = 8; g < 16; g++) begin
      misses.push_back(va_at(7, g, 62, 0));
    end
    for (int g = 0; g < 8; g++) begin
      misses.push_back(va_at(6, g, 62, 0));
    end
    check_victim_turns(1'b0, lines, misses, "data set 62");

    lines.delete();
    for (int k = 0; k < 4; k++) begin
      lines.push_back(va_at(k, 9, 5, 16));
      push_shadow(va_at(k, 9, 5, 16), 2'd0, 64'h8F);
      wait_until_quiet(5000);
      wait_link_idle(5000);
      cycles(40);
    end
    misses.delete();
    for (int k = 4; k < 20; k++) begin
      misses.push_back(va_at(k, 9, 5, 16));
    end
    check_victim_turns(1'b1, lines, misses, "metadata set 36");

    random_traffic(600, 70, 70, 20, 4, 2);
    finish_test();
  endtask

  // ==========================================================================
  // binv
  // ==========================================================================

  task automatic run_binv();
    logic [47:0] a;
    logic [47:0] b;
    logic [47:0] c;
    logic [47:0] d;
    logic [47:0] e;
    logic [47:0] x;
    logic [47:0] z;
    logic [39:0] meta_pa;
    logic [47:0] alias_va;
    logic [47:0] lines[$];
    line_addr_t  line;
    longint      previous;

    start_run();

    // A dirty line probed while both write-back lines wait for credits: its
    // answer waits with the line already dropped, and a miss to its set
    // meanwhile must not take the dropped way, or the answer would carry
    // the new line's data. Set 34 gives the dirty victims that hold the
    // write-back lines, and set 33 the probed line and the miss.
    begin
      line_addr_t probed;
      for (int k = 0; k < 8; k++) begin
        push_load(0, va_at(k, 0, 33, 0), 2'd3, 1'b0);
        push_load(1, va_at(k, 0, 34, 0), 2'd3, 1'b0);
        wait_until_quiet(5000);
        push_store(va_at(k, 0, 33, 8), 2'd3, random_word());
        push_store(va_at(k, 0, 34, 8), 2'd3, random_word());
        wait_until_quiet(5000);
      end
      wait_link_idle(5000);
      cycles(40);
      link.wb_credits_held = 1'b1;
      for (int m = 0; m < 2; m++) begin
        push_load(0, va_at(m, 1, 34, 0), 2'd3, 1'b0);
        wait_until_quiet(5000);
        cycles(40);
      end
      probed = pa_of(va_at(3, 0, 33, 0)) >> 6;
      link.want_binv(probed, 1);
      cycles(60);
      push_load(0, va_at(0, 2, 33, 0), 2'd3, 1'b0);
      cycles(150);
      push_store(va_at(0, 2, 33, 8), 2'd3, random_word());
      cycles(60);
      link.release_wb_credits(cycle);
      link.wb_credits_held = 1'b0;
      wait_binv_answered(probed, 3000);
      wait_until_quiet(5000);
      wait_link_idle(5000);
    end

    // Clean line: no data in the answer, and the next load fetches again
    a    = va_at(1, 0, 50, 0);
    line = pa_of(a) >> 6;
    push_load(0, a, 2'd3, 1'b0);
    wait_until_quiet(5000);
    cycles(20);
    link.want_binv(line, 2);
    wait_binv_answered(line, 2000);
    external_write(line, random_line());
    push_load(1, a, 2'd3, 1'b0);
    push_load(0, a + 48'd40, 2'd3, 1'b1);
    wait_until_quiet(5000);

    // Dirty line: data in the answer
    b    = va_at(2, 0, 50, 0);
    line = pa_of(b) >> 6;
    push_load(0, b, 2'd3, 1'b0);
    wait_until_quiet(5000);
    push_store(b + 48'd8, 2'd3, random_word());
    push_store(b + 48'd48, 2'd1, random_word());
    wait_until_quiet(5000);
    cycles(100);
    link.want_binv(line, 1);
    wait_binv_answered(line, 2000);
    external_write(line, random_line());
    push_load(0, b + 48'd8, 2'd3, 1'b0);
    wait_until_quiet(5000);

    // Outstanding miss with no beat yet: answered at once without data,
    // and the fill follows
    link.fill_delay_min = 150;
    link.fill_delay_max = 160;
    c      = va_at(3, 0, 50, 0);
    line   = pa_of(c) >> 6;
    previous = request_count(line);
    push_load(0, c, 2'd3, 1'b0);
    push_load(1, c + 48'd24, 2'd3, 1'b0);
    wait_request_seen(line, previous, 2000);
    link.want_binv(line, 2);
    wait_binv_answered(line, 100);
    wait_until_quiet(5000);

    // Right after the last fill credit, while the load that missed may
    // still be waiting for its replay
    link.fill_delay_min = 2;
    link.fill_delay_max = 6;
    d    = va_at(4, 0, 50, 0);
    line = pa_of(d) >> 6;
    push_load(0, d, 2'd3, 1'b0);
    push_load(1, d + 48'd32, 2'd3, 1'b0);
    while (!link.granted(line)) begin
      cycles(1);
    end
    link.want_binv(line, 0);
    wait_binv_answered(line, 2000);
    wait_until_quiet(5000);

    // The same with the metadata line taken away as well, each right after
    // its own grant
    d    = va_at(5, 0, 50, 0);
    line = pa_of(d) >> 6;
    push_load(0, d + 48'd8, 2'd3, 1'b0);
    push_load(1, d + 48'd24, 2'd2, 1'b1);
    while (!link.granted(line) || !link.granted(meta_line(d, BASE_A))) begin
      if (link.granted(line) && !link.binv_owed.exists(line) && link.binv_wanted.size() == 0) begin
        link.want_binv(line, 0);
      end
      cycles(1);
    end
    link.want_binv(meta_line(d, BASE_A), 0);
    wait_until_quiet(5000);
    wait_link_idle(3000);

    // Probes of held lines in sets with fills in flight
    link.fill_delay_min = 40;
    link.fill_delay_max = 60;
    for (int k = 0; k < 4; k++) begin
      lines.push_back(va_at(k, 1, 51, 0));
    end
    warm_lines(lines);
    push_store(lines[1] + 48'd16, 2'd3, random_word());
    for (int k = 4; k < 8; k++) begin
      push_load(k % 2, va_at(k, 1, 51, 0), 2'd3, 1'b0);
    end
    cycles(10);
    for (int k = 0; k < 4; k++) begin
      link.want_binv(pa_of(lines[k]) >> 6, 0);
    end
    wait_until_quiet(5000);
    link.fill_delay_min = 2;
    link.fill_delay_max = 24;

    // A line in the write-back buffer. The stores' lines are filled and
    // written before the loads come, so that every victim is dirty.
    e = va_at(0, 0, 52, 0);
    for (int k = 0; k < 8; k++) begin
      push_store(va_at(k, 0, 52, 8), 2'd3, random_word());
    end
    wait_until_quiet(5000);
    wait_link_idle(5000);
    cycles(50);
    link.wb_credits_held = 1'b1;
    for (int k = 0; k < 8; k++) begin
      push_load(k % 2, va_at(k, 1, 52, 8), 2'd3, 1'b0);
    end

    // A store to a ninth line of the set takes the entry kept for the
    // queue head while the loads hold the others, and its dirty victim
    // waits for a write-back line as the probes arrive.
    push_store_gap(8);
    push_store(va_at(0, 2, 52, 16), 2'd3, random_word());
    cycles(150);
    for (int k = 0; k < 8; k++) begin
      link.want_binv(pa_of(va_at(k, 0, 52, 0)) >> 6, 0);
    end
    cycles(200);
    link.release_wb_credits(cycle);
    wait_until_quiet(5000);
    wait_link_idle(5000);

    // A line with a store still queued
    push_load(0, va_at(5, 0, 53, 0), 2'd3, 1'b0);
    wait_until_quiet(5000);
    push_store(va_at(5, 0, 53, 16), 2'd3, random_word());
    link.want_binv(pa_of(va_at(5, 0, 53, 0)) >> 6, 0);
    push_store(va_at(5, 0, 53, 24), 2'd3, random_word());
    push_load_gap(1, 6);
    push_load(1, va_at(5, 0, 53, 16), 2'd3, 1'b0);
    wait_until_quiet(5000);

    // A dirty metadata line, then another address space's line in the
    // probed metadata set
    a    = va_at(6, 0, 54, 0);
    line = meta_line(a, BASE_A);
    push_shadow(a, 2'd1, 64'h8890);
    wait_until_quiet(5000);
    cycles(400);
    link.want_binv(line, 1);
    wait_binv_answered(line, 2000);
    external_write(line, {64{8'h00}});
    push_load(0, a, 2'd3, 1'b0);
    wait_until_quiet(5000);

    b    = va_at(7, 0, 54, 0);
    line = meta_line(b, BASE_A);
    push_load(1, b, 2'd3, 1'b0);
    wait_until_quiet(5000);
    commit(config_b);
    link.want_binv(line, 2);
    wait_binv_answered(line, 2000);
    external_write(line, {64{8'h84}});
    commit(config_a);
    push_load(1, b, 2'd3, 1'b0);
    push_load(0, b + 48'd20, 2'd2, 1'b0);
    wait_until_quiet(5000);

    // A probe of a dirty metadata line that a data miss to the same physical
    // line is dropping, while both write-back lines wait for credits: the
    // probe waits until the copy has a write-back line.
    z        = va_at(3, 1, 57, 0);
    meta_pa  = shadow_address(z, model.active.base);
    alias_va = {4'h0, 8'h00, 4'h0, 16'h0a00, meta_pa[11:6], 6'd0};
    a        = va_at(0, 0, 58, 0);
    b        = va_at(1, 0, 58, 0);
    push_load(0, z, 2'd3, 1'b0);
    push_load(1, a, 2'd3, 1'b0);
    push_load(0, b, 2'd3, 1'b0);
    wait_until_quiet(5000);
    push_shadow(z + 48'd16, 2'd0, 64'h88);
    push_store(a, 2'd3, random_word());
    push_store(b, 2'd3, random_word());
    wait_until_quiet(5000);
    cycles(100);
    link.wb_credits_held = 1'b1;
    link.want_binv(pa_of(a) >> 6, 1);
    link.want_binv(pa_of(b) >> 6, 1);
    wait_binv_answered(pa_of(b) >> 6, 2000);
    push_load_pa(1, alias_va + 48'd32, {meta_pa[39:6], 6'd32}, 2'd3, 1'b0);
    cycles(30);
    link.want_binv(meta_pa >> 6, 0);
    cycles(100);
    link.release_wb_credits(cycle);
    wait_until_quiet(5000);
    wait_link_idle(5000);

    // A probe that drops a data line and four metadata lines of another
    // address space, one evict pulse each, while misses that evict their own
    // victims queue for the tag port behind it. Their first decision takes
    // the pulse that the probe is waiting for.
    commit(config_b);
    for (int k = 0; k < 4; k++) begin
      push_load(k % 2, va_at(k, 11, 5, 0), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    commit(config_a);
    x = va_at(0, 0, 44, 0);
    lines.delete();
    for (int k = 0; k < 8; k++) begin
      lines.push_back(va_at(k, 0, 45, 0));
    end
    lines.push_back(x);
    warm_lines(lines);
    for (int k = 0; k < 7; k++) begin
      push_load(k % 2, va_at(k, 1, 45, 0), 2'd3, 1'b0);
    end
    cycles(12);
    link.want_binv(pa_of(x) >> 6, 2);
    wait_binv_answered(pa_of(x) >> 6, 2000);
    wait_until_quiet(5000);

    lost_line_trials();

    // Probes mixed into random traffic
    random_traffic(1500, 70, 60, 15, 4, 10);
    finish_test();
  endtask

  // ==========================================================================
  // commit
  // ==========================================================================

  // Write-back credits come back in the next cycle, so that the write-back
  // lines follow each other without a gap.
  task automatic flush_fast(bit with_data);
    link.wb_credit_delay_min = 1;
    link.wb_credit_delay_max = 1;
    flush(with_data);
    wait_link_idle(5000);
    flush_drops_grants(with_data);
    link.wb_credit_delay_min = 1;
    link.wb_credit_delay_max = 12;
  endtask

  // A line leaves the cache only as a victim, by a probe, a flush or a
  // reset, so a set that holds as many lines as it has ways keeps them all.
  task automatic expect_no_request(line_addr_t line, longint previous, string what);
    if (request_count(line) != previous) begin
      fail($sformatf("%s line 0x%0h was requested again while its set held no more lines than ways", what,
                     {line, 6'h0}));
    end
  endtask

  // Every way of every set in both caches: each line is filled, written,
  // used again without a new request and flushed back to the L2.
  task automatic fill_every_way();
    config_t     checked;
    config_t     unchecked;
    logic [47:0] va;
    logic [1:0]  size;
    longint      previous [line_addr_t];
    logic [47:0] granule [64][4];

    checked   = model.active;
    unchecked = '{check_enable: 1'b0, base: checked.base, asid: checked.asid};

    // Data cache, with checking off so that no metadata line is fetched
    commit(unchecked);
    flush_fast(1'b1);
    for (int s = 0; s < 64; s++) begin
      for (int k = 0; k < 8; k++) begin
        push_load((s + k) % 2, va_at(k, 2, s, 8 * ((s + k) % 8)), 2'd3, 1'b0);
      end
    end
    wait_until_quiet(40000);
    for (int s = 0; s < 64; s++) begin
      for (int k = 0; k < 8; k++) begin
        aligned_access(va_at(k, 2, s, 8 * ((s + k + 3) % 8)), va, size);
        push_store(va, size, random_word());
        previous[pa_of(va) >> 6] = request_count(pa_of(va) >> 6);
      end
    end
    wait_until_quiet(40000);
    for (int s = 0; s < 64; s++) begin
      for (int k = 0; k < 8; k++) begin
        push_load((s + k + 1) % 2, va_at(k, 2, s, 8 * ((s + k + 3) % 8)), 2'd3, 1'b0);
      end
    end
    wait_until_quiet(40000);
    foreach (previous[line]) begin
      expect_no_request(line, previous[line], "data");
    end
    flush_fast(1'b1);
    compare_memory();

    // Metadata cache: four lines in every metadata set, fetched by loads
    // and then written by shadow writes. The commit in between drains the
    // store queue and leaves the lines cached and clean.
    previous.delete();
    commit(checked);
    for (int m = 0; m < 64; m++) begin
      for (int k = 0; k < 4; k++) begin
        granule[m][k] = va_at(8 + k, m / 4, 16 * (m % 4) + rng.range(0, 15), 16 * rng.range(0, 3));
        push_load((m + k) % 2, granule[m][k], 2'd3, 1'b0);
      end
    end
    wait_until_quiet(40000);
    for (int m = 0; m < 64; m++) begin
      for (int k = 0; k < 4; k++) begin
        previous[meta_line(granule[m][k], checked.base)] = request_count(meta_line(granule[m][k], checked.base));
        push_shadow(granule[m][k], 2'd0, {56'd0, 1'b1, 2'(rng.range(0, 3)), 5'(rng.range(0, 15))});
      end
    end
    wait_until_quiet(40000);
    commit(checked);
    for (int m = 0; m < 64; m++) begin
      for (int k = 0; k < 4; k++) begin
        push_shadow(granule[m][k] ^ 48'h40, 2'd0, {56'd0, 1'b1, 2'd0, 5'(rng.range(0, 15))});
      end
    end
    wait_until_quiet(40000);
    flush_fast(1'b0);
    foreach (previous[line]) begin
      expect_no_request(line, previous[line], "metadata");
    end
    compare_memory();
  endtask

  task automatic run_commit();
    logic [47:0] region;
    logic [47:0] lines[$];
    config_t     base_a_asid0;
    config_t     unchecked;
    line_addr_t  line;
    line_addr_t  held_line;
    longint      held_requests;

    start_run();

    // Metadata cached and dirty under asid 0 with base A, then a ring reset
    // returns asid 0 with base 0. The old lines must not be used.
    base_a_asid0 = '{check_enable: 1'b1, base: BASE_A, asid: 16'h0000};
    commit(base_a_asid0);
    region = va_at(1, 0, 55, 0);
    for (int k = 0; k < 4; k++) begin
      lines.push_back(region + 48'(1024 * k));
    end
    warm_lines(lines);
    push_shadow(region, 2'd2, 64'h0);
    push_shadow(region + 48'd1024, 2'd2, 64'h8080_8080);
    push_shadow(region + 48'd2048, 2'd3, 64'h0);
    wait_until_quiet(5000);
    fork
      background_traffic(400);
      begin
        cycles(100);
        ring_reset_in_traffic(real'(RESET_MIN_NS), 1'b0);
      end
    join
    wait_until_quiet(20000);
    foreach (lines[i]) begin
      for (int g = 0; g < 4; g++) begin
        push_load(g % 2, lines[i] + 48'(16 * g), 2'd3, 1'b0);
      end
    end
    wait_until_quiet(5000);

    // Commit with data and metadata misses pending and probes arriving
    commit(config_a);
    link.fill_delay_min = 150;
    link.fill_delay_max = 220;
    held_line     = pa_of(va_at(0, 1, 56, 0)) >> 6;
    held_requests = request_count(held_line);
    for (int k = 0; k < 6; k++) begin
      push_load(k % 2, va_at(k, 1, 56, 8 * k), 2'd3, 1'b0);
      push_store(va_at(k, 1, 57, 8 * k), 2'd3, random_word());
      push_shadow(va_at(k, 0, 58, 16 * (k % 4)), 2'd0, 64'h88);
    end

    // The drain needs a fill that the L2 holds back until a probe of the
    // same line is answered. The fill is held from its request on, and the
    // probes and further loads start once the commit has begun, so that the
    // block must take the probes while it drains.
    wait_request_seen(held_line, held_requests, 20000);
    set_fill_time(held_line, 64'h7FFF_FFFF_FFFF_FFFF);
    while (!pipes_idle()) begin
      cycles(1);
    end
    fork
      commit(config_b);
      begin
        wait (change_pending);
        cycles(100);
        link.want_binv(held_line, 2);
        link.want_binv(pa_of(va_at(6, 1, 59, 0)) >> 6, 2);
        link.want_binv(pa_of(lines[0]) >> 6, 0);
        wait_binv_answered(held_line, 3000);
        set_fill_time(held_line, cycle);
      end
      begin
        wait (change_pending);
        for (int k = 0; k < 40; k++) begin
          push_load(k % 2, va_at(k % 6, 1, 56, 8 * (k % 8)), 2'd3, 1'b0);
          cycles(3);
        end
      end
    join
    if (binv_taken_in_change == 0) begin
      fail("no back-invalidate was taken during the commit");
    end
    link.fill_delay_min = 2;
    link.fill_delay_max = 24;
    wait_until_quiet(10000);

    // Checking off through a commit with misses pending
    unchecked = '{check_enable: 1'b0, base: BASE_B, asid: 16'h0022};
    link.fill_delay_min = 100;
    link.fill_delay_max = 150;
    for (int k = 0; k < 4; k++) begin
      push_load(k % 2, va_at(k, 0, 60, 0), 2'd3, 1'b0);
      push_shadow(va_at(k, 0, 60, 0), 2'd0, 64'h00);
    end
    while (!pipes_idle()) begin
      cycles(1);
    end
    commit(unchecked);
    for (int k = 0; k < 4; k++) begin
      push_load(k % 2, va_at(k, 0, 60, 0), 2'd3, 1'b0);
    end
    wait_until_quiet(10000);
    commit(config_b);
    for (int k = 0; k < 4; k++) begin
      push_load(k % 2, va_at(k, 0, 60, 0), 2'd3, 1'b0);
    end
    link.fill_delay_min = 2;
    link.fill_delay_max = 24;
    wait_until_quiet(10000);

    // After a flush the block holds no copy: lines changed in the L2 are
    // fetched again.
    region = va_at(3, 1, 61, 0);
    push_load(0, region, 2'd3, 1'b0);
    push_shadow(region + 48'd16, 2'd0, 64'h88);
    wait_until_quiet(5000);
    flush_and_forget(1'b0);
    line = meta_line(region, BASE_B);
    link.want_binv(line, 2);
    wait_binv_answered(line, 2000);
    external_write(line, {64{8'h8C}});
    push_load(1, region + 48'd16, 2'd3, 1'b0);
    push_load(1, region + 48'd24, 2'd3, 1'b0);
    wait_until_quiet(5000);
    push_store(region + 48'd8, 2'd3, random_word());
    wait_until_quiet(5000);
    flush_and_forget(1'b1);
    line = pa_of(region) >> 6;
    link.want_binv(line, 2);
    wait_binv_answered(line, 2000);
    external_write(line, random_line());
    push_load(0, region + 48'd8, 2'd3, 1'b0);
    wait_until_quiet(5000);

    fill_every_way();
    random_traffic(400, 70, 60, 10, 4, 3);
    finish_test();
  endtask
