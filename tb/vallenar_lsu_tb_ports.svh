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
  // binv_victim_wait and binv_load_edge
  // ==========================================================================

  // Each case has its own line in shadow memory, the metadata line of
  // alias_granule, which is also read as data. The data view is touched only
  // at word 7 and the metadata view only at byte 0, so the free order between
  // the two views decides no result. Other accesses use the page of
  // alias_va, whose metadata and data lines are cached first, and keep the
  // page offset of their pa, since the data cache is indexed by va[11:6].
  logic [47:0] alias_va;

  // a page a case, in sets below 48 that no other line uses
  function automatic logic [39:0] alias_line_pa(int index);
    int j;
    j = index % 45;
    return {28'h025_a000 + 28'(index), 6'(1 + j + j / 15), 6'h00};
  endfunction

  function automatic logic [47:0] alias_page_va(logic [39:0] pa);
    return {alias_va[47:12], pa[11:0]};
  endfunction

  function automatic logic [39:0] alias_page_pa(logic [47:0] va);
    return {pa_of(alias_va) >> 12, va[11:0]};
  endfunction

  function automatic logic [47:0] alias_granule(int index);
    return {4'h0, 40'(alias_line_pa(index) - {model.active.base, 12'h000}), 4'h0};
  endfunction

  function automatic bit victim_listed(line_addr_t line);
    foreach (link.wb_pending[i]) begin
      if (link.wb_pending[i].line == line && link.wb_pending[i].kind == WB_VICTIM) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  typedef struct {
    bit window;
    bit held;
  } alias_seen_t;

  // The line is put in one cache, dirty or clean, and the other cache misses
  // on it at cycle start. Its back-invalidate is presented spacing cycles
  // later and, with the engine busy, one of a dirty held line a cycle ahead.
  // A blocker of 0 or more is a miss to another line that many cycles later.
  //
  // The window is seen when the victim's last credit came after the
  // acceptance and the answer was formed later than one edge after that
  // credit, when the victim's line is free. An answer with no beat in the two
  // edges before its own and a credit in hand was formed two edges before its
  // beat. Held means that the back-invalidate stood with l2_binv_ready low at
  // the edge that loaded the line's request.
  task automatic alias_meets_binv(string what, int index, bit data_miss, bit dirty, bit engine_busy, int spacing,
                                  int blocker, output alias_seen_t seen);
    logic [39:0] line_pa;
    logic [47:0] granule_va;
    logic [39:0] blocker_pa;
    logic [47:0] busy_va;
    line_addr_t  line;
    line_addr_t  busy_line;
    longint      requested;
    longint      start;
    longint      answers;
    longint      returned;
    longint      accepted;
    longint      credited;
    longint      answered;
    longint      loaded;
    longint      victim_last;
    int          victim_beats;
    int          waited;
    bit          answer_prompt;
    bit          beat_last [2];
    int          credits_last [2];
    bit          request_last;
    bit          binv_standing;

    line_pa    = alias_line_pa(index);
    granule_va = alias_granule(index);
    line       = line_pa[39:6];
    busy_va    = va_at(7, 15, 63, 0);
    busy_line  = pa_of(busy_va) >> 6;
    if (meta_line(granule_va, model.active.base) != line) begin
      fail($sformatf("%s: granule va 0x%0h does not have line 0x%0h as its metadata line", what, granule_va,
                     line_pa));
    end
    note($sformatf("%s: %s miss over a %s %s copy of line 0x%0h, back-invalidate %0d cycles after it, %s%s", what,
                   data_miss ? "data" : "metadata", dirty ? "dirty" : "clean", data_miss ? "metadata" : "data",
                   line_pa, spacing, engine_busy ? "engine busy" : "engine idle",
                   blocker >= 0 ? $sformatf(", blocker at %0d, ready %0d%%", blocker, link.request_ready_percent)
                                : ""));

    // A dirty held line for the busy engine
    if (engine_busy) begin
      requested = request_count(busy_line);
      push_store(busy_va + 48'd8, 2'd3, random_word());
      wait_request_seen(busy_line, requested, 2000);
    end

    // The line into the other cache
    requested = request_count(line);
    case ({data_miss, dirty})
      2'b11:   push_shadow(granule_va, 2'd0, 64'h8F);
      2'b10:   push_load_pa(1, granule_va, alias_page_pa(granule_va), 2'd3, 1'b0);
      2'b01:   push_store_op(OP_STORE, alias_page_va(line_pa + 40'h38), line_pa + 40'h38, 2'd3, random_word());
      default: push_load_pa(1, alias_page_va(line_pa + 40'h38), line_pa + 40'h38, 2'd3, 1'b0);
    endcase
    wait_until_quiet(5000);
    wait_request_seen(line, requested, 2000);
    wait_link_idle(5000);
    cycles(10);

    // The miss, its back-invalidate and the blocker
    start     = cycle + 12;
    answers   = link.binv_data_answers + link.binv_empty_answers;
    returned  = loads_returned;
    requested = request_count(line);
    if (engine_busy) begin
      link.schedule_binv(busy_line, 1, start + spacing - 1);
    end
    link.schedule_binv(line, 1, start + spacing);
    wait_for_cycle(start);
    if (data_miss) begin
      push_load_pa(0, alias_page_va(line_pa + 40'h38), line_pa + 40'h38, 2'd3, 1'b0);
    end else begin
      push_load_pa(0, granule_va, alias_page_pa(granule_va), 2'd3, 1'b0);
    end
    if (blocker >= 0) begin
      blocker_pa = pa_of(va_at(index % 8, (index / 8) % 16, 56 + (index / 128) % 7, 0));
      if (blocker > 0) begin
        push_load_gap(1, blocker);
      end
      push_load_pa(1, alias_page_va(blocker_pa), blocker_pa, 2'd3, 1'b0);
    end

    // Each falling edge shows what the rising edge cycle + 1 samples.
    accepted      = -1;
    credited      = -1;
    answered      = -1;
    loaded        = -1;
    victim_last   = -1;
    victim_beats  = 0;
    answer_prompt = 1'b0;
    beat_last     = '{1'b0, 1'b0};
    credits_last  = '{0, 0};
    request_last  = 1'b0;
    binv_standing = 1'b0;
    seen          = '{window: 1'b0, held: 1'b0};
    waited        = 0;
    while (!(pipes_idle() && loads_done() && link.binv_due.size() == 0 && link.idle())) begin
      cycles(1);
      waited++;
      if (waited > 8000) begin
        fail($sformatf("%s: case of line 0x%0h still open after 8000 cycles", what, line_pa));
      end
      if (l2_req_valid === 1'b1 && l2_req_addr == line && !request_last && loaded < 0) begin
        loaded    = cycle;
        seen.held = binv_standing;
      end
      request_last  = l2_req_valid === 1'b1 && l2_req_addr == line;
      binv_standing = l2_binv_valid === 1'b1 && l2_binv_addr == line && l2_binv_ready !== 1'b1;
      if (l2_binv_valid === 1'b1 && l2_binv_ready === 1'b1 && l2_binv_addr == line && accepted < 0) begin
        accepted = cycle + 1;
      end
      if (l2_wb_valid === 1'b1 && l2_wb_addr == line) begin
        if (l2_wb_kind == WB_VICTIM) begin
          victim_beats++;
          victim_last = cycle + 1;
        end else if (answered < 0) begin
          answered      = cycle + 1;
          answer_prompt = !beat_last[0] && !beat_last[1] && credits_last[1] > 0;
        end
      end
      beat_last    = '{l2_wb_valid === 1'b1, beat_last[0]};
      credits_last = '{link.wb_credits, credits_last[0]};
      if (victim_beats == 2 && credited < 0 && cycle > victim_last && !victim_listed(line)) begin
        credited = cycle;
      end
    end
    seen.window = accepted >= 0 && credited > accepted && answer_prompt && answered - 2 > credited + 1;
    trace($sformatf("%s: line 0x%0h from cycle %0d: accepted %0d, victim credited %0d, answered %0d, loaded %0d",
                    what, line_pa, start, accepted, credited, answered, loaded));

    cycles(10);
    wait_link_idle(5000);
    if (link.binv_data_answers + link.binv_empty_answers != answers + 1 + int'(engine_busy)) begin
      fail($sformatf("%s: %0d back-invalidates answered in the case of line 0x%0h, expected %0d", what,
                     link.binv_data_answers + link.binv_empty_answers - answers, line_pa, 1 + int'(engine_busy)));
    end
    if (loads_returned != returned + 1 + int'(blocker >= 0)) begin
      fail($sformatf("%s: %0d loads returned in the case of line 0x%0h", what, loads_returned - returned, line_pa));
    end
    if (request_count(line) == requested) begin
      fail($sformatf("%s: line 0x%0h was not requested by its miss", what, line_pa));
    end
    if (dirty && victim_beats != 2) begin
      fail($sformatf("%s: the miss did not copy line 0x%0h into a victim write-back, which the case needs", what,
                     line_pa));
    end
  endtask

  task automatic alias_start();
    start_run();
    cycle_limit = cycle + 200000;
    link.binv_request_check = 1'b1;
    link.fill_delay_min     = 10;
    link.fill_delay_max     = 20;

    alias_va = va_at(0, 13, 0, 0);
    for (int quarter = 0; quarter < 4; quarter++) begin
      push_load(quarter % 2, alias_va + 48'(1024 * quarter), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    wait_link_idle(5000);
  endtask

  task automatic alias_finish();
    link.fill_delay_min        = 2;
    link.fill_delay_max        = 24;
    link.wb_credit_delay_min   = 1;
    link.wb_credit_delay_max   = 12;
    link.request_ready_percent = 75;
    finish_test();
  endtask

  // ==========================================================================
  // binv_victim_wait
  // ==========================================================================

  // The miss copies the dirty copy into a victim write-back and waits for its
  // last credit, while the back-invalidate of the line is accepted. The
  // credit delays put that credit before or after the answer is formed. The
  // spacings start after the miss has read its tags, so that the probe never
  // drops the copy first. Part 1 is the data miss, part 2 the metadata miss.
  localparam int VICTIM_SPACING_LOW  = 8;
  localparam int VICTIM_SPACING_HIGH = 40;

  task automatic run_binv_victim_wait();
    int          part;
    int          only_spacing;
    int          only_delay;
    int          index;
    int          windows [2][2];
    int          delays  [3];
    alias_seen_t seen;

    part         = 0;
    only_spacing = SPACING_NONE;
    only_delay   = -1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("spacing=%d", only_spacing));
    void'($value$plusargs("delay=%d", only_delay));
    alias_start();
    link.request_ready_percent = 100;
    delays  = '{1, 6, 14};
    windows = '{'{0, 0}, '{0, 0}};

    index = 0;
    for (int direction = 0; direction < 2; direction++) begin
      if (part != 0 && part != direction + 1) begin
        continue;
      end
      for (int busy = 0; busy < 2; busy++) begin
        foreach (delays[d]) begin
          if (only_delay >= 0 && delays[d] != only_delay) begin
            continue;
          end
          link.wb_credit_delay_min = delays[d];
          link.wb_credit_delay_max = delays[d];
          for (int spacing = VICTIM_SPACING_LOW; spacing <= VICTIM_SPACING_HIGH; spacing++) begin
            if (only_spacing != SPACING_NONE && spacing != only_spacing) begin
              continue;
            end
            alias_meets_binv("binv_victim_wait", index, direction == 0, 1'b1, busy == 1, spacing, -1, seen);
            windows[direction][busy] += int'(seen.window);
            index++;
          end
        end
      end
    end
    note({$sformatf("binv_victim_wait: %0d cases, victim credit between acceptance and answer in ", index),
          $sformatf("%0d/%0d (data miss, engine idle/busy) and %0d/%0d (metadata miss)", windows[0][0],
                    windows[0][1], windows[1][0], windows[1][1])});
    if (only_spacing == SPACING_NONE && only_delay < 0) begin
      for (int direction = 0; direction < 2; direction++) begin
        if ((part == 0 || part == direction + 1) && windows[direction][0] + windows[direction][1] == 0) begin
          fail($sformatf("binv_victim_wait: no %s miss case had the victim's credit between acceptance and answer",
                         direction == 0 ? "data" : "metadata"));
        end
      end
    end
    alias_finish();
  endtask

  // ==========================================================================
  // binv_load_edge
  // ==========================================================================

  // The miss drops a clean copy without a message and requests the line, and
  // the back-invalidate is presented at each cycle around the edge that loads
  // the request. Patterns 1 and 2 add a miss to another line 8 or 10 cycles
  // after the start, with ready at 40% or 20%, so that one of the two
  // requests stands on the pins while the other falls due. The load edge then
  // moves with the ready draws, so each of their spacings is tried three
  // times. Part 1 is the metadata miss, part 2 the data miss.
  localparam int EDGE_SPACING_LOW  = 12;
  localparam int EDGE_SPACING_HIGH = 40;
  localparam int EDGE_SPACING_DRAW = 20;

  task automatic run_binv_load_edge();
    int          part;
    int          only_spacing;
    int          index;
    int          held [2][3];
    int          ready [3];
    int          blocker [3];
    alias_seen_t seen;

    part         = 0;
    only_spacing = SPACING_NONE;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("spacing=%d", only_spacing));
    alias_start();
    ready   = '{100, 40, 20};
    blocker = '{-1, 8, 10};
    held    = '{'{0, 0, 0}, '{0, 0, 0}};

    index = 0;
    for (int direction = 0; direction < 2; direction++) begin
      if (part != 0 && part != direction + 1) begin
        continue;
      end
      foreach (ready[pattern]) begin
        link.request_ready_percent = ready[pattern];
        for (int trial = 0; trial < (pattern == 0 ? 1 : 3); trial++) begin
          for (int spacing = pattern == 0 ? EDGE_SPACING_LOW : EDGE_SPACING_DRAW; spacing <= EDGE_SPACING_HIGH;
               spacing++) begin
            if (only_spacing != SPACING_NONE && spacing != only_spacing) begin
              continue;
            end
            alias_meets_binv("binv_load_edge", index, direction == 1, 1'b0, 1'b0, spacing, blocker[pattern],
                             seen);
            held[direction][pattern] += int'(seen.held);
            index++;
          end
        end
      end
    end
    note({$sformatf("binv_load_edge: %0d cases, back-invalidate standing at the load edge in ", index),
          $sformatf("%0d/%0d/%0d (metadata miss, patterns 0/1/2) and %0d/%0d/%0d (data miss), ", held[0][0],
                    held[0][1], held[0][2], held[1][0], held[1][1], held[1][2]),
          $sformatf("taken with the request on the pins in %0d", link.binv_early_requests)});
    if (only_spacing == SPACING_NONE) begin
      for (int direction = 0; direction < 2; direction++) begin
        if ((part == 0 || part == direction + 1) && held[direction].sum() == 0) begin
          fail($sformatf("binv_load_edge: no %s miss case had the back-invalidate standing at the load edge",
                         direction == 0 ? "metadata" : "data"));
        end
      end
    end
    alias_finish();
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


  // ==========================================================================
  // bank_fairness
  // ==========================================================================

  localparam int BANK_WAIT_BOUND = 100;   // cycles a requester that lost its bank may wait
  localparam int LOST_LOAD_BOUND = 30;    // cycles from acceptance to response of a load that lost its bank (Interface 8)

  bit          spin_run;
  int          spin_spacing;
  logic [47:0] spin_va;

  // lp0 presents a load of spin_va once every spin_spacing cycles while
  // spin_run is set.
  task automatic spin_loads();
    while (spin_run) begin
      if (load_queue[0].size() < 4) begin
        push_load(0, spin_va, 2'd3, 1'b0);
        if (spin_spacing > 1) begin
          push_load_gap(0, spin_spacing - 1);
        end
      end
      cycles(1);
    end
    load_queue[0].delete();
  endtask

  task automatic wait_pipe_idle(int pipe, int limit);
    int waited;
    waited = 0;
    while (load_queue[pipe].size() != 0 || load_busy[pipe] || load_gap[pipe] != 0 || inflight[pipe].size() != 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("load pipe %0d not idle within %0d cycles", pipe, limit));
      end
    end
  endtask

  task automatic wait_wb_credited(line_addr_t line, int limit);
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
        if (waited > limit) begin
          fail($sformatf("write-back of line 0x%0h not credited within %0d cycles", {line, 6'h0}, limit));
        end
      end
    end while (pending);
  endtask

  // Store pipe against a lock spin. REQ lies in the metadata bank of GRANT
  // (va[9:7]) and in another metadata row (va[15:10]), with its metadata
  // line held and its data line not. The L2 takes REQ's line back 200
  // cycles after granting it and then sets GRANT, as the other core of a
  // lock hand-off does.
  task automatic lock_handoff();
    logic [47:0] grant_va;
    logic [47:0] req_va;
    logic [47:0] req_meta_va;
    line_addr_t  grant_line;
    line_addr_t  req_line;
    line_data_t  value;
    longint      requests_before;
    longint      stores_before;
    longint      accepted_at;
    longint      granted_at;
    int          waited;

    grant_va    = va_at(0, 5, 8, 8);
    req_va      = va_at(1, 6, 8, 0);
    req_meta_va = va_at(1, 6, 9, 0);
    grant_line  = pa_of(grant_va) >> 6;
    req_line    = pa_of(req_va) >> 6;
    if (grant_va[9:7] != req_va[9:7] || grant_va[15:10] == req_va[15:10]
        || meta_line(req_va, model.active.base) != meta_line(req_meta_va, model.active.base)) begin
      fail("bench placed REQ outside the metadata bank of GRANT or in its row");
    end

    value = link.image.read_line(grant_line);
    value[8 * grant_va[5:0] +: 64] = 64'd0;
    external_write(grant_line, value);
    value = link.image.read_line(req_line);
    value[8 * req_va[5:0] +: 64] = 64'd0;
    external_write(req_line, value);
    warm_lines('{grant_va, req_meta_va});
    cycles(20);

    // Spin on GRANT in every cycle, then store 1 to REQ
    spin_va      = grant_va;
    spin_spacing = 1;
    spin_run     = 1'b1;
    fork
      spin_loads();
      begin
        cycles(20);
        requests_before = request_count(req_line);
        stores_before   = stores_accepted;
        push_store(req_va, 2'd3, 64'd1);
        waited = 0;
        while (stores_accepted == stores_before) begin
          cycles(1);
          waited++;
          if (waited > BANK_WAIT_BOUND) begin
            fail($sformatf("store to REQ not accepted within %0d cycles", BANK_WAIT_BOUND));
          end
        end
        accepted_at = cycle;
        while (request_count(req_line) == requests_before) begin
          cycles(1);
          if (cycle - accepted_at > BANK_WAIT_BOUND) begin
            fail({$sformatf("store to REQ (va 0x%0h) accepted at cycle %0d: its line 0x%0h not requested ", req_va,
                            accepted_at, {req_line, 6'h0}),
                  $sformatf("within %0d cycles while lp0 loads GRANT (va 0x%0h), in the same metadata bank, ",
                            BANK_WAIT_BOUND, grant_va),
                  "in every cycle"});
          end
        end
        note($sformatf("REQ line requested %0d cycles after the store's acceptance", cycle - accepted_at));

        waited = 0;
        while (!link.granted(req_line)) begin
          cycles(1);
          waited++;
          if (waited > 2000) begin
            fail($sformatf("REQ line 0x%0h not granted within 2000 cycles of its request", {req_line, 6'h0}));
          end
        end
        granted_at = cycle;
        cycles(200);
        link.want_binv(req_line, 0);
        wait_binv_answered(req_line, 3000);
        wait_wb_credited(req_line, 3000);
        value = link.image.read_line(req_line);
        if (value[8 * req_va[5:0] +: 64] != 64'd1) begin
          fail($sformatf("REQ reads 0x%016h in the L2 after its line was taken back, not 1",
                         value[8 * req_va[5:0] +: 64]));
        end
        spin_run = 1'b0;
      end
    join

    // The spin pauses while the L2 sets GRANT, so that no load accepted
    // before the write waits for a fill that carries it.
    wait_pipe_idle(0, 2000);
    link.want_binv(grant_line, 0);
    wait_binv_answered(grant_line, 3000);
    value = link.image.read_line(grant_line);
    value[8 * grant_va[5:0] +: 64] = 64'd1;
    external_write(grant_line, value);
    for (int i = 0; i < 32; i++) begin
      push_load(0, grant_va, 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    note($sformatf("lock hand-off done %0d cycles after the grant of REQ", cycle - granted_at));
  endtask

  // lp1 loads another row of a data bank that lp0 loads every 1 to 6
  // cycles. The lp1 load is presented at each phase of lp0's stream.
  task automatic replay_sweep();
    logic [47:0] row_va;
    logic [47:0] other_va;
    int          waited;
    int          id;
    int          longest;

    row_va   = va_at(2, 0, 20, 24);
    other_va = va_at(3, 0, 21, 24);
    warm_lines('{row_va, other_va});
    cycles(20);

    for (int spacing = 1; spacing <= 6; spacing++) begin
      longest = 0;
      for (int phase = 0; phase < spacing; phase++) begin
        spin_va      = row_va;
        spin_spacing = spacing;
        spin_run     = 1'b1;
        fork
          spin_loads();
          begin
            cycles(30 + phase);
            push_load(1, other_va, 2'd3, 1'b0);
            waited = 0;
            while (inflight[1].size() == 0) begin
              cycles(1);
              waited++;
              if (waited > BANK_WAIT_BOUND) begin
                fail($sformatf("lp1 load not accepted within %0d cycles", BANK_WAIT_BOUND));
              end
            end
            void'(inflight[1].first(id));
            while (inflight[1].exists(id)) begin
              if (cycle - inflight[1][id].accepted > LOST_LOAD_BOUND) begin
                fail({$sformatf("lp1 load of va 0x%0h (data bank %0d, row %0d) accepted at cycle %0d ", other_va,
                                other_va[5:3], other_va[11:6], inflight[1][id].accepted),
                      $sformatf("not returned after %0d cycles while lp0 loads row %0d of that bank ",
                                LOST_LOAD_BOUND, row_va[11:6]),
                      $sformatf("every %0d cycles (phase %0d)", spacing, phase)});
              end
              cycles(1);
            end
            if (last_latency[1] > longest) begin
              longest = last_latency[1];
            end
            spin_run = 1'b0;
          end
        join
        wait_until_quiet(2000);
      end
      note($sformatf("lp0 every %0d cycles: the lp1 load took at most %0d cycles", spacing, longest));
    end
  endtask

  task automatic run_bank_fairness();
    start_run();
    cycle_limit = cycle + 60000;
    lock_handoff();
    replay_sweep();
    finish_test();
  endtask

  // ==========================================================================
  // quiesce_drain
  // ==========================================================================

  localparam int DRAIN_LEADS = 5;   // last cycles before the readies fall that a load is accepted in

  typedef struct {
    int          pipe;
    int          id;
    longint      accepted;
    logic [47:0] va;
    logic [63:0] data_old;
    logic [2:0]  fault_old;
    logic [63:0] data_new;
    logic [2:0]  fault_new;
    bit          returned;
  } drain_load_t;

  int drain_fall_delay;                     // clk edges from the COMMIT or FLUSH packet to the fall
  bit drain_lead_seen [3][1:DRAIN_LEADS];

  function automatic string drain_kind_name(int kind);
    return kind == 0 ? "commit" : kind == 1 ? "metadata flush" : "flush with data";
  endfunction

  // Two loads whose data lines are not held. Each granule's metadata byte
  // is 0x10 (valid 0), so the loads fault with checking on and return data
  // with it off.
  function automatic logic [47:0] drain_va(int trial, int pipe);
    return va_at(4 + pipe, 9, trial % 64, 8 * (trial % 8));
  endfunction

  // One commit or flush that turns checking around. With lead > 0 a load is
  // presented on each pipe so as to be accepted lead cycles before the
  // readies fall, and with lead 0 the trial only times the fall.
  task automatic drain_trial(int kind, int trial, int lead);
    config_t     next;
    drain_load_t loads [$];
    logic [7:0]  address;
    logic [31:0] command;
    bit          done;
    bit          pushed;
    longint      sent_at;
    longint      fall_at;
    longint      rise_at;
    longint      switch_at;
    longint      switch_maybe = -1;
    bit          request_new;
    bit          valid_before = 1'b0;
    bit          ready_last = 1'b0;
    bit          ready_before_last = 1'b0;

    wait_until_quiet(5000);
    wait_link_idle(5000);
    next              = model.active;
    next.check_enable = !next.check_enable;
    address           = (kind == 0) ? REG_COMMIT : REG_FLUSH;
    command           = (kind == 0) ? 32'd1 : {30'd0, kind == 2, 1'b1};
    stage_config(next);
    open_change(next);

    done      = 1'b0;
    pushed    = 1'b0;
    sent_at   = -1;
    fall_at   = -1;
    rise_at   = -1;
    switch_at = -1;
    fork
      begin
        ring_write(address, command);
        poll_clear(address, 32'd1, 400, drain_kind_name(kind));
        wait_configured(50);
        done = 1'b1;
      end
      begin
        while (!done || !pipes_idle() || !loads_done()) begin
          cycles(1);

          // Values seen now are sampled by the kernel at edge cycle + 1.
          if (sent_at < 0 && ring_sent && ring_req_write && ring_req_addr == address) begin
            sent_at = cycle;
          end
          if (lead > 0 && !pushed && sent_at >= 0 && cycle >= sent_at + drain_fall_delay - lead - 2) begin
            push_load(0, drain_va(trial, 0), 2'd3, 1'b0);
            push_load(1, drain_va(trial, 1), 2'd3, 1'b0);
            pushed = 1'b1;
          end
          for (int p = 0; p < 2; p++) begin
            int id;
            bit known;
            if (inflight[p].first(id)) begin
              known = 1'b0;
              foreach (loads[i]) begin
                known |= loads[i].pipe == p && loads[i].id == id;
              end
              if (!known) begin
                drain_load_t entry;
                entry.pipe      = p;
                entry.id        = id;
                entry.accepted  = inflight[p][id].accepted;
                entry.va        = inflight[p][id].va;
                entry.data_old  = inflight[p][id].data;
                entry.fault_old = inflight[p][id].fault;
                entry.data_new  = inflight[p][id].data_new;
                entry.fault_new = inflight[p][id].fault_new;
                entry.returned  = 1'b0;
                loads.push_back(entry);
              end
            end
          end
          if (sent_at >= 0 && fall_at < 0 && !lp_req_ready[0] && !lp_req_ready[1] && !sp_req_ready) begin
            fall_at = cycle + 1;
          end
          if (fall_at >= 0 && rise_at < 0 && lp_req_ready[0] && lp_req_ready[1] && sp_req_ready) begin
            rise_at = cycle + 1;
          end

          // The switch cycle is the one cycle of the change in which
          // l2_binv_ready is low with no answer owed and credits in hand.
          // A low ready that a new request follows at its edge is the
          // request rule of Interface Specification 5.4, so it is judged
          // one cycle later.
          request_new = l2_req_valid === 1'b1 && !(valid_before && !ready_before_last);
          if (switch_maybe >= 0 && request_new) begin
            switch_maybe = -1;
          end
          ready_before_last = ready_last;
          ready_last        = l2_req_ready === 1'b1;
          valid_before      = l2_req_valid === 1'b1;
          if (fall_at >= 0 && switch_at < 0 && switch_maybe >= 0) begin
            switch_at    = switch_maybe;
            switch_maybe = -1;
            foreach (loads[i]) begin
              if (!loads[i].returned && loads[i].accepted < fall_at) begin
                fail({$sformatf("%s: configuration switched at cycle %0d (l2_binv_ready low) while load pipe %0d ",
                                drain_kind_name(kind), switch_at, loads[i].pipe),
                      $sformatf("id %0d (va 0x%0h), accepted at cycle %0d, %0d cycles before the readies fell at ",
                                loads[i].id, loads[i].va, loads[i].accepted, fall_at - loads[i].accepted),
                      $sformatf("cycle %0d, had not returned", fall_at)});
              end
            end
          end

          if (fall_at >= 0 && switch_at < 0 && switch_maybe < 0 && l2_binv_ready === 1'b0
              && link.binv_owed.size() == 0 && link.wb_credits >= 2 && !link.wb_open) begin
            switch_maybe = cycle + 1;
          end

          foreach (loads[i]) begin
            int p;
            p = loads[i].pipe;
            if (!loads[i].returned && lp_resp_valid[p] === 1'b1 && int'(lp_resp_id[p]) == loads[i].id) begin
              loads[i].returned = 1'b1;
              if ((fall_at < 0 || loads[i].accepted < fall_at)
                  && (lp_resp_data[p] != loads[i].data_old || lp_resp_fault[p] != loads[i].fault_old)) begin
                fail({$sformatf("%s: load pipe %0d id %0d (va 0x%0h), accepted at cycle %0d before the readies fell, ",
                                drain_kind_name(kind), p, loads[i].id, loads[i].va, loads[i].accepted),
                      $sformatf("returned data 0x%016h fault %0d at cycle %0d, ", lp_resp_data[p], lp_resp_fault[p],
                                cycle + 1),
                      $sformatf("not the old configuration's data 0x%016h fault %0d", loads[i].data_old,
                                loads[i].fault_old)});
              end
              if (rise_at >= 0 && loads[i].accepted >= rise_at
                  && (lp_resp_data[p] != loads[i].data_new || lp_resp_fault[p] != loads[i].fault_new)) begin
                fail({$sformatf("%s: load pipe %0d id %0d (va 0x%0h), accepted at cycle %0d after the readies rose, ",
                                drain_kind_name(kind), p, loads[i].id, loads[i].va, loads[i].accepted),
                      $sformatf("returned data 0x%016h fault %0d, ", lp_resp_data[p], lp_resp_fault[p]),
                      $sformatf("not the new configuration's data 0x%016h fault %0d", loads[i].data_new,
                                loads[i].fault_new)});
              end
            end
          end
        end
      end
    join
    close_change();
    check_active_registers();

    if (fall_at < 0 || rise_at < 0 || switch_at < 0) begin
      fail($sformatf("%s: readies fell at cycle %0d, rose at %0d, switch at %0d: one of them was not seen",
                     drain_kind_name(kind), fall_at, rise_at, switch_at));
    end
    if (switch_at >= rise_at) begin
      fail($sformatf("%s: readies rose at cycle %0d, not after the switch at cycle %0d", drain_kind_name(kind),
                     rise_at, switch_at));
    end
    drain_fall_delay = int'(fall_at - sent_at);
    note({$sformatf("%s: packet at cycle %0d, readies fell at %0d, switch at %0d, ", drain_kind_name(kind),
                    sent_at, fall_at, switch_at),
          $sformatf("readies rose at %0d, loads accepted at %0d", rise_at,
                    loads.size() != 0 ? loads[0].accepted : -1)});
    foreach (loads[i]) begin
      if (loads[i].accepted < fall_at && fall_at - loads[i].accepted <= DRAIN_LEADS) begin
        drain_lead_seen[kind][fall_at - loads[i].accepted] = 1'b1;
      end
    end
  endtask

  task automatic run_quiesce_drain();
    int trial;

    start_run();
    cycle_limit = cycle + 60000;
    link.fill_delay_min = 120;
    link.fill_delay_max = 120;

    // Metadata bytes 0x10 for every granule that the trials load
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        external_write(meta_line(drain_va(16 * quarter, pipe), model.active.base), {64{8'h10}});
      end
    end

    foreach (drain_lead_seen[kind, lead]) begin
      drain_lead_seen[kind][lead] = 1'b0;
    end
    trial = 0;
    for (int kind = 0; kind < 3; kind++) begin
      drain_trial(kind, trial++, 0);
      for (int lead = 1; lead <= DRAIN_LEADS; lead++) begin
        drain_trial(kind, trial++, lead);
      end

      // The fall moves by a cycle against the packet, so leads missed are
      // tried again.
      for (int retry = 0; retry < 2 * DRAIN_LEADS; retry++) begin
        for (int lead = 1; lead <= DRAIN_LEADS; lead++) begin
          if (!drain_lead_seen[kind][lead]) begin
            drain_trial(kind, trial++, lead);
            break;
          end
        end
      end
      for (int lead = 1; lead <= DRAIN_LEADS; lead++) begin
        if (!drain_lead_seen[kind][lead]) begin
          fail($sformatf("%s: no trial accepted a load %0d cycles before the readies fell", drain_kind_name(kind),
                         lead));
        end
      end
    end

    link.fill_delay_min = 2;
    link.fill_delay_max = 24;
    finish_test();
  endtask

  // ==========================================================================
  // younger_hold
  // ==========================================================================

  // lp1 loses its data bank to lp0 on another row and waits in a slot,
  // while a store or shadow write to its bytes or granule, younger by
  // delay cycles, passes its check on a held line. The younger entry must
  // stay queued until the load has replayed, or the replay reads its bytes
  // from the bank. Delays 0 to 2 put the entry's bank write ahead of the
  // replay's read, and the later ones cross it.
  task automatic younger_behind_loser(bit shadow, int delay, logic [47:0] winner_va, logic [47:0] loser_va);
    string       what;
    logic [1:0]  size;
    logic [1:0]  kind;
    logic [63:0] data;
    logic [63:0] loaded;
    logic [2:0]  fault;
    longint      accepted_before;

    what = "store";
    size = 2'd3;
    kind = OP_STORE;
    data = random_word();
    if (shadow) begin
      what = "shadow write";
      size = 2'd0;
      kind = OP_SHADOW;

      // turn the granule's valid bit around
      model.load_result(loser_va, pa_of(loser_va), 2'd3, 1'b0, model.active, loaded, fault);
      data = (fault == FAULT_UNADDR) ? 64'h90 : 64'h10;
    end
    if (model.store_outcome(kind, loser_va, pa_of(loser_va), size, model.active) != FAULT_NONE) begin
      fail($sformatf("younger_hold: the %s to va 0x%0h would not pass its check", what, loser_va));
    end

    accepted_before = loads_accepted;
    push_load(0, winner_va, 2'd3, 1'b0);
    push_load(1, loser_va, 2'd3, 1'b0);
    if (delay > 0) begin
      push_store_gap(delay);
    end
    push_store_op(kind, loser_va, pa_of(loser_va), size, data);
    wait_until_quiet(5000);
    if (loads_accepted != accepted_before + 2) begin
      fail("younger_hold: the two loads of a case were not both accepted");
    end
    if (last_latency[0] != HIT_LATENCY || last_latency[1] <= HIT_LATENCY) begin
      fail($sformatf("younger_hold: the loads took %0d and %0d cycles, the case needs lp1 to lose its bank",
                     last_latency[0], last_latency[1]));
    end
    note($sformatf("younger_hold: %s %0d cycles after the loads, loser returned after %0d cycles", what, delay,
                   last_latency[1]));

    // the younger entry applied after the load
    push_load(1, loser_va, 2'd3, 1'b0);
    wait_until_quiet(5000);
    cycles(20);
  endtask

  // The same hazard at each position of a combined run. A store to a line
  // whose fill is held stands at the head, held loads of that line take the
  // lowest slots, and position stores to other bytes of the loser's word
  // queue behind it. The loser (byte 7) then waits in the next slot, the
  // store to its byte joins the run at that position, and the fill comes
  // fill_at cycles from the loads, so that the run forms while the loser
  // waits.
  task automatic younger_in_run(int position, int held, int fill_at, logic [47:0] head_va,
                                logic [47:0] winner_va, logic [47:0] loser_va);
    line_addr_t head_line;
    longint     requested;
    longint     start;

    head_line = pa_of(head_va) >> 6;
    requested = request_count(head_line);
    push_store(head_va, 2'd3, random_word());
    wait_request_seen(head_line, requested, 2000);
    set_fill_time(head_line, FILL_NEVER);
    for (int i = 0; i < held; i++) begin
      push_load(0, head_va + 48'(8 * (1 + i % 7)), 2'd3, 1'b0);
    end
    for (int k = 0; k < position; k++) begin
      push_store(loser_va + 48'(k), 2'd0, random_word());
    end
    while (!pipes_idle()) begin
      cycles(1);
    end
    cycles(12);

    start = cycle + 20;
    set_fill_time(head_line, start + fill_at);
    wait_for_cycle(start);
    push_load(0, winner_va, 2'd3, 1'b0);
    push_load(1, loser_va + 48'd7, 2'd0, 1'b0);
    push_store(loser_va + 48'd7, 2'd0, random_word());
    wait_until_quiet(5000);
    note($sformatf("younger_hold: run position %0d, %0d slots held, fill at %0d, loser returned after %0d cycles",
                   position, held, fill_at, last_latency[1]));
    cycles(20);
  endtask

  // lp0 and lp1 share data bank va[5:3] on rows 20 and 21 for stores, and
  // on rows 22 and 23 for shadow writes.
  function automatic logic [47:0] hold_va(int pipe, bit shadow, int word);
    return va_at(2 + pipe, 0, 20 + 2 * int'(shadow) + pipe, 8 * word);
  endfunction

  task automatic run_younger_hold();
    int part;
    int only_delay;
    int only_position;

    part          = 0;
    only_delay    = -1;
    only_position = -1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("delay=%d", only_delay));
    void'($value$plusargs("position=%d", only_position));
    start_run();
    cycle_limit = cycle + 20000;

    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int shadow = 0; shadow < 2; shadow++) begin
        external_write(meta_line(hold_va(pipe, shadow == 1, 0), model.active.base), {64{8'h90}});
      end
    end
    warm_lines('{hold_va(0, 1'b0, 0), hold_va(1, 1'b0, 0), hold_va(0, 1'b1, 0), hold_va(1, 1'b1, 0)});
    cycles(20);

    for (int shadow = 0; shadow < 2; shadow++) begin
      if (part != 0 && part != shadow + 1) begin
        continue;
      end
      for (int delay = 0; delay < 8; delay++) begin
        if (only_delay >= 0 && delay != only_delay) begin
          continue;
        end
        younger_behind_loser(shadow == 1, delay, hold_va(0, shadow == 1, delay), hold_va(1, shadow == 1, delay));
      end
    end

    // The fill times span the cycles in which the run can form around the
    // loser's wait.
    if (part == 0 || part == 3) begin
      for (int position = 0; position < 8; position++) begin
        for (int fill_at = -10; fill_at <= -4; fill_at++) begin
          if (only_position >= 0 && position != only_position) begin
            continue;
          end
          younger_in_run(position, 4, fill_at, va_at(5, 1, 8 * position + fill_at + 10, 0), hold_va(0, 1'b0, 3),
                         hold_va(1, 1'b0, 3));
        end
      end
    end
    finish_test();
  endtask
