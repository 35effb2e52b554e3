// ============================================================================
// vallenar_lsu_tb_refetch.svh  --  runs of failed refetch fills
// ============================================================================

  // ==========================================================================
  // Shared steps
  // ==========================================================================

  localparam int REFETCH_SET  = 12;
  localparam int QUEUED_SET   = 20;
  localparam int MISS_SET     = 21;

  logic [47:0]   head_va;
  logic [47:0]   store_va;
  logic [63:0]   store_data;
  line_addr_t    store_line;

  function automatic logic [63:0] model_word(logic [39:0] pa);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) begin
      value[8*i +: 8] = model.memory.read_byte(pa + 40'(i));
    end
    return value;
  endfunction

  // The queue drains in order, so an older store whose fill the L2 holds
  // back keeps every younger entry queued.
  task automatic hold_queue_head(logic [47:0] va);
    line_addr_t line;
    longint     previous;
    line     = pa_of(va) >> 6;
    previous = request_count(line);
    push_store(va, 2'd3, random_word());
    wait_request_seen(line, previous, 2000);
    set_fill_time(line, FILL_NEVER);
  endtask

  task automatic release_queue_head();
    set_fill_time(pa_of(head_va) >> 6, cycle);
  endtask

  // While the L2 fails the line, a kept entry asks for it again after each
  // failed fill, so the failures go on.
  task automatic wait_failures(line_addr_t line, longint count, int limit);
    int     waited;
    longint seen;
    waited = 0;
    seen   = link.failures(line);
    while (link.failures(line) < count) begin
      cycles(1);
      waited++;
      if (link.failures(line) != seen) begin
        seen   = link.failures(line);
        waited = 0;
      end
      if (waited > limit) begin
        fail($sformatf("line 0x%0h not requested again within %0d cycles of its failed fill %0d, with a store that held it still queued",
                       {line, 6'h0}, limit, seen));
      end
    end
  endtask

  // Holds the line's fills and waits until none of them is half sent or
  // uncredited, so that the failure count stands still.
  task automatic settle_fills(line_addr_t line);
    bit sending;
    int waited;
    link.pause_fills(line);
    waited = 0;
    do begin
      sending = 1'b0;
      foreach (link.requests[i]) begin
        sending |= link.requests[i].line == line && link.requests[i].sent != 2'b00;
      end
      sending |= link.failed_last_beats.size() != 0;
      cycles(1);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("fill of line 0x%0h still half sent after 2000 cycles", {line, 6'h0}));
      end
    end while (sending);
    cycles(20);
  endtask

  // Store S to a cached line, queued behind a held head store, and loads A
  // that take its bytes by forwarding. The eight lines of REFETCH_SET fill
  // the set and differ in va[15:12], so that their metadata lines fall in
  // different metadata sets.
  task automatic store_holds_line();
    logic [47:0] lines[$];
    for (int g = 0; g < 8; g++) begin
      lines.push_back(va_at(0, g, REFETCH_SET, 0));
    end
    lines.push_back(va_at(2, 0, 41, 0));
    warm_lines(lines);

    // Set 40 shares its metadata line with set 41, so the head passes its
    // check and waits only for its data line.
    head_va    = va_at(2, 0, 40, 8);
    store_va   = va_at(0, 3, REFETCH_SET, 16);
    store_line = pa_of(store_va) >> 6;
    hold_queue_head(head_va);
    store_data = ~model_word(pa_of(store_va));
    push_store(store_va, 2'd3, store_data);
    cycles(40);
    push_load(1, store_va, 2'd3, 1'b0);
    push_load(0, store_va + 48'd4, 2'd2, 1'b1);
    wait_until_quiet(2000);
  endtask

  // The refetch of the line fails once. Loads B, younger than A, come after
  // the failure, while the next fill of the line is held back, and must see
  // the entry's bytes once it is installed.
  task automatic refetch_fails_once(line_addr_t line, logic [47:0] load_va);
    longint previous;
    link.fail_next_fills(line, 1);
    model.refetch_waiting[line] = 1;
    previous = request_count(line);
    release_queue_head();
    wait_request_seen(line, previous, 2000);
    wait_failures(line, 1, 2000);
    link.pause_fills(line);
    push_load(0, load_va, 2'd3, 1'b0);
    push_load(1, load_va + 48'd4, 2'd2, 1'b1);
    cycles(80);
    link.resume_fills(line, cycle);
    wait_until_quiet(5000);
    wait_link_idle(5000);
    model.refetch_waiting.delete(line);
    note($sformatf("line 0x%0h: %0d requests, %0d failed fill", {line, 6'h0}, request_count(line) - previous,
                   link.failures(line)));
  endtask

  task automatic expect_l2_word(logic [39:0] pa, logic [63:0] expected, string what);
    line_data_t  value;
    logic [63:0] word;
    value = link.image.read_line(pa[39:6]);
    word  = value[8*pa[5:0] +: 64];
    if (word != expected) begin
      fail($sformatf("%s: the L2 holds 0x%016h at 0x%0h, expected 0x%016h", what, word, pa, expected));
    end
  endtask

  // First fills that fail once, on cold lines that nothing else touches. A
  // load waits for its own fill and returns code 4, and the next fill of the
  // line is good. A store that never held its line is dropped and counted,
  // which the model predicts while the line is marked bad.
  task automatic first_fills_fail();
    logic [47:0] va;
    line_addr_t  line;
    longint      excused;

    va      = va_at(6, 2, 50, 8);
    line    = pa_of(va) >> 6;
    excused = bus_errors_excused;
    link.fail_next_fills(line, 1);
    push_load(0, va, 2'd3, 1'b0);
    wait_until_quiet(3000);
    if (bus_errors_excused != excused + 1 || link.failures(line) != 1) begin
      fail($sformatf("a load whose own fill of line 0x%0h failed did not return code 4", {line, 6'h0}));
    end
    push_load(1, va, 2'd3, 1'b0);
    wait_until_quiet(3000);

    va   = va_at(6, 3, 50, 16);
    line = pa_of(va) >> 6;
    model.poisoned[line] = 1'b1;
    push_store(va, 2'd3, random_word());
    wait_request_seen(line, 0, 2000);
    while (link.request_outstanding(line)) begin
      cycles(1);
    end
    cycles(40);
    model.poisoned.delete(line);
    push_load(0, va, 2'd3, 1'b0);
    wait_until_quiet(3000);
  endtask

  // ==========================================================================
  // refetch_victim
  // ==========================================================================

  task automatic run_refetch_victim();
    start_run();
    first_fills_fail();
    store_holds_line();

    // Eight misses to the full set replace every way once.
    for (int g = 0; g < 8; g++) begin
      push_load(g % 2, va_at(1, g, REFETCH_SET, 0), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);

    refetch_fails_once(store_line, store_va);
    push_load(1, store_va, 2'd3, 1'b0);
    wait_until_quiet(5000);
    finish_test();
    expect_l2_word(pa_of(store_va), store_data, "store after its failed refetch");
  endtask

  // ==========================================================================
  // refetch_binv
  // ==========================================================================

  task automatic run_refetch_binv();
    start_run();
    store_holds_line();
    link.want_binv(store_line, 2);
    wait_binv_answered(store_line, 2000);

    refetch_fails_once(store_line, store_va);
    push_load(1, store_va, 2'd3, 1'b0);
    wait_until_quiet(5000);
    finish_test();
    expect_l2_word(pa_of(store_va), store_data, "store after its failed refetch");
  endtask

  // ==========================================================================
  // refetch_shadow
  // ==========================================================================

  // A shadow write changes a granule's metadata byte while it holds its
  // metadata line, so loads A take the new byte from it. The line is then
  // taken by a back-invalidate, and in a second round by metadata misses to
  // its set, and each refetch fails once. The head stores of both rounds
  // share the warmed metadata line of set 41.
  task automatic run_refetch_shadow();
    logic [47:0] shadow_va;
    line_addr_t  line;

    start_run();
    warm_lines('{va_at(2, 0, 41, 0)});

    // Through a back-invalidate, the granule made unaddressable
    head_va   = va_at(2, 0, 40, 8);
    shadow_va = va_at(5, 0, 30, 32);
    line      = meta_line(shadow_va, BASE_A);
    warm_lines('{va_at(5, 0, 30, 0)});
    hold_queue_head(head_va);
    push_shadow(shadow_va, 2'd0, 64'h00);
    cycles(40);
    push_load(1, shadow_va, 2'd3, 1'b0);
    push_load(0, shadow_va + 48'd8, 2'd2, 1'b0);
    wait_until_quiet(2000);
    link.want_binv(line, 2);
    wait_binv_answered(line, 2000);
    refetch_fails_once(line, shadow_va);
    push_load(1, shadow_va, 2'd3, 1'b0);
    wait_until_quiet(5000);

    // Through misses to the metadata set, the granule's count made 4. The
    // set is va[15:10] and has four ways, three of them empty here, so
    // seven misses from other pages at the same va[15:10] replace every way.
    head_va   = va_at(2, 0, 42, 8);
    shadow_va = va_at(5, 1, 30, 48);
    line      = meta_line(shadow_va, BASE_A);
    warm_lines('{va_at(5, 1, 30, 0)});
    hold_queue_head(head_va);
    push_shadow(shadow_va, 2'd0, 64'h84);
    cycles(40);
    push_load(1, shadow_va, 2'd3, 1'b0);
    push_load(0, shadow_va + 48'd2, 2'd1, 1'b0);
    wait_until_quiet(2000);
    for (int k = 1; k < 9; k++) begin
      push_load(k % 2, va_at(8 * k, 1, 16 + k, 0), 2'd3, 1'b0);
    end
    wait_until_quiet(5000);
    refetch_fails_once(line, shadow_va);
    push_load(1, shadow_va, 2'd3, 1'b0);
    push_load(0, shadow_va, 2'd1, 1'b0);
    wait_until_quiet(5000);
    finish_test();
  endtask

  // ==========================================================================
  // refetch_retry_all
  // ==========================================================================

  // Traffic of the runs in which the L2 keeps failing: loads that wait for
  // S on pipe 0, stores behind S that fill the queue, and loads to other
  // lines on pipe 1, hits to the stored lines and misses to another set.
  task automatic refetch_traffic(int waiting_loads, int stores, int other_loads);
    for (int i = 0; i < waiting_loads; i++) begin
      push_load(0, store_va + 48'(4 * (i % 2)), (i % 2 == 1) ? 2'd2 : 2'd3, i % 3 == 0);
    end
    for (int i = 0; i < stores; i++) begin
      push_store(va_at(3, i % 4, QUEUED_SET, 8 * (i % 8)), 2'd3, random_word());
    end
    for (int i = 0; i < other_loads; i++) begin
      if (i % 4 == 0) begin
        push_load(1, va_at(4, (i / 4) % 8, MISS_SET, 8 * (i % 8)), 2'd3, 1'b0);
      end else begin
        push_load(1, va_at(3, i % 4, QUEUED_SET, 8 * ((i + 3) % 8)), 2'(i % 4), 1'b1);
      end
    end
  endtask

  task automatic warm_refetch_traffic();
    logic [47:0] lines[$];
    for (int g = 0; g < 4; g++) begin
      lines.push_back(va_at(3, g, QUEUED_SET, 0));
    end
    lines.push_back(va_at(6, 0, 22, 0));
    warm_lines(lines);
  endtask

  task automatic wait_pipe_drained(int pipe, int limit);
    int waited;
    waited = 0;
    while (load_queue[pipe].size() != 0 || load_busy[pipe] || inflight[pipe].size() != 0) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("loads to other lines on pipe %0d did not complete within %0d cycles while the L2 kept failing (%0d in flight)",
                       pipe, limit, inflight[pipe].size()));
      end
    end
  endtask

  task automatic run_refetch_retry_all();
    line_addr_t other_line;
    longint     stalled;
    longint     accepted;

    start_run();
    warm_refetch_traffic();
    store_holds_line();
    link.want_binv(store_line, 2);
    wait_binv_answered(store_line, 2000);

    // The L2 fails every fill of the line from here on.
    link.fail_next_fills(store_line, -1);
    model.refetch_waiting[store_line] = 1;
    refetch_traffic(6, 0, 0);
    cycles(30);
    release_queue_head();
    wait_failures(store_line, 4, 2000);

    stalled  = sp_stalled;
    accepted = stores_accepted;
    refetch_traffic(0, 40, 60);
    for (int i = 0; i < 12; i++) begin
      push_load_gap(0, 40);
      refetch_traffic(1, 0, 0);
    end
    wait_pipe_drained(1, 6000);

    // The queue is full behind S and the store pipe stays held.
    repeat (200) begin
      cycles(1);
      if (sp_req_ready !== 1'b0) begin
        fail("sp_req_ready is high with the queue held behind a store whose refetch keeps failing");
      end
    end
    if (!store_busy || sp_stalled - stalled < 200) begin
      fail($sformatf("the stores behind the held store did not fill the queue (%0d accepted, %0d stall cycles)",
                     stores_accepted - accepted, sp_stalled - stalled));
    end
    note($sformatf("%0d stores taken behind the held store before sp_req_ready fell", stores_accepted - accepted));

    // Back-invalidates and the ring go on.
    other_line = pa_of(va_at(6, 0, 22, 0)) >> 6;
    link.want_binv(other_line, 2);
    wait_binv_answered(other_line, 2000);
    wait_failures(store_line, 24, 2000);
    settle_fills(store_line);
    compare_counters();
    note($sformatf("FAULT_BUS read %0d with %0d failed fills of line 0x%0h", model.fault_count[3],
                   link.failures(store_line), {store_line, 6'h0}));

    // The L2 recovers. Loads taken after the last failed fill get no code 4
    // and must see S's bytes.
    refetch_traffic(4, 0, 0);
    cycles(60);
    link.stop_failing(store_line);
    link.resume_fills(store_line, cycle);
    wait_until_quiet(20000);
    wait_link_idle(5000);
    model.refetch_waiting.delete(store_line);
    note($sformatf("%0d loads returned code 4 after a failed fill of their line", bus_errors_excused));
    push_load(1, store_va, 2'd3, 1'b0);
    push_load(0, store_va, 2'd2, 1'b1);
    wait_until_quiet(5000);
    finish_test();
    expect_l2_word(pa_of(store_va), store_data, "store after the failed refetches");
  endtask

  // ==========================================================================
  // refetch_reset
  // ==========================================================================

  // rst_n while a refetch of S is outstanding and failing, with the queue
  // full behind it. Loads, a store and a back-invalidate are presented
  // during the reset, so that each is taken in the first cycle its port is
  // ready.
  task automatic run_refetch_reset();
    line_addr_t other_line;
    int         waited;

    start_run();
    warm_refetch_traffic();
    store_holds_line();
    link.want_binv(store_line, 2);
    wait_binv_answered(store_line, 2000);
    link.fail_next_fills(store_line, -1);
    model.refetch_waiting[store_line] = 1;
    refetch_traffic(4, 0, 0);
    cycles(30);
    release_queue_head();
    wait_failures(store_line, 3, 2000);
    refetch_traffic(0, 30, 8);
    wait_failures(store_line, 8, 2000);
    settle_fills(store_line);
    compare_counters();
    link.resume_fills(store_line, cycle);

    waited = 0;
    while (!link.request_outstanding(store_line)) begin
      cycles(1);
      waited++;
      if (waited > 2000) begin
        fail("no refetch outstanding to reset in");
      end
    end
    random_phase();
    other_line = pa_of(va_at(6, 0, 22, 0)) >> 6;
    fork
      core_reset(real'(RESET_MIN_NS));
      begin
        cycles(CORE_RESET_ENTRY + 2);
        push_load(0, store_va, 2'd3, 1'b0);
        push_load(1, store_va + 48'd4, 2'd2, 1'b1);
        push_store(va_at(3, 0, QUEUED_SET, 0), 2'd3, random_word());
        link.want_binv(other_line, 2);
      end
    join
    if (!(load_busy[0] && load_busy[1] && store_busy)) begin
      fail("the accesses for the first cycle after the reset were not presented at the release");
    end
    recover_from_reset();
    wait_until_quiet(5000);
    wait_binv_answered(other_line, 2000);

    // The queued store is lost, so S's bytes read as the L2 holds them.
    push_load(1, store_va, 2'd3, 1'b0);
    random_traffic(300, 70, 60, 10, 4, 2);
    finish_test();
  endtask

  // ==========================================================================
  // faults, with the refetch cases
  // ==========================================================================
  // The refetch cases follow the fault run in its simulation, each after a
  // reset of the clk domain, since the bench keeps to twelve runs. Each
  // case also runs alone under its own name.
  task automatic run_faults_and_refetch();
    run_faults();
    core_reset(real'(RESET_MIN_NS));
    run_refetch_victim();
    core_reset(real'(RESET_MIN_NS));
    run_refetch_binv();
    core_reset(real'(RESET_MIN_NS));
    run_refetch_shadow();
    core_reset(real'(RESET_MIN_NS));
    run_refetch_retry_all();
    core_reset(real'(RESET_MIN_NS));
    run_refetch_reset();
  endtask
