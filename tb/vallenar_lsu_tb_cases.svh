// ============================================================================
// vallenar_lsu_tb_cases.svh  --  directed cases called from the runs
// ============================================================================

  // ==========================================================================
  // Store that loses its line before a younger load replays
  // ==========================================================================

  task automatic wait_fill_credited(line_addr_t line, longint previous, int limit);
    int waited;
    wait_request_seen(line, previous, limit);
    waited = 0;
    while (link.request_outstanding(line) || !link.grant_credited(line)) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("fill of line 0x%0h not installed and credited within %0d cycles", {line, 6'h0}, limit));
      end
    end
  endtask

  // A store passes with its line cached but cannot drain, because an older
  // store to a missing line holds the head. A probe takes the store's line
  // and the metadata line, and a younger load to the store's word misses on
  // both. The load's data line is filled, then probed away again before its
  // metadata line comes, so that the load replays with a copy of the line
  // that lacks the store while the store holds no line. The store must still
  // hold the load back until it can forward. Each trial takes two queue
  // entries, so the 17 trials place the store in every entry.
  task automatic lost_line_trials();
    logic [47:0] word_va;
    logic [47:0] head_va;
    line_addr_t  word_line;
    line_addr_t  head_line;
    line_addr_t  meta;
    longint      previous;
    longint      previous_meta;
    int          fill_min;
    int          fill_max;

    fill_min = link.fill_delay_min;
    fill_max = link.fill_delay_max;
    for (int trial = 0; trial < 17; trial++) begin
      word_va   = va_at(trial % 8, 8 + trial / 8, 62, 24);
      head_va   = va_at(trial % 8, 8 + trial / 8, 63, 24);
      word_line = pa_of(word_va) >> 6;
      head_line = pa_of(head_va) >> 6;
      meta      = meta_line(word_va, model.active.base);
      warm_lines('{word_va});

      // Fills wait until they are timed below
      link.fill_delay_min = 100000;
      link.fill_delay_max = 100000;
      previous = request_count(head_line);
      push_store(head_va, 2'd3, random_word());
      wait_request_seen(head_line, previous, 200);
      push_store(word_va, 2'd3, random_word());
      while (!pipes_idle()) begin
        cycles(1);
      end
      cycles(20);
      link.want_binv(meta, 2);
      link.want_binv(word_line, 2);
      wait_binv_answered(word_line, 500);

      previous      = request_count(word_line);
      previous_meta = request_count(meta);
      push_load(trial % 2, word_va, 2'd3, 1'b0);
      wait_request_seen(word_line, previous, 200);
      set_fill_time(word_line, cycle);
      wait_request_seen(meta, previous_meta, 200);
      wait_fill_credited(word_line, previous, 500);
      cycles(10);
      link.want_binv(word_line, 2);
      wait_binv_answered(word_line, 500);

      cycles(10);
      set_fill_time(meta, cycle);
      cycles(100);
      link.fill_delay_min = fill_min;
      link.fill_delay_max = fill_max;
      set_fill_time(head_line, cycle);
      wait_until_quiet(5000);
    end
  endtask

  // ==========================================================================
  // Loads that meet a write-back read
  // ==========================================================================

  localparam int LOST_BANK_LATENCY = 18;

  // Hits stream on both pipes while a probe takes a dirty line, whose
  // answer reads the line's row from one macro of every data bank in one
  // cycle. The load of each pipe in that cycle loses its bank and completes
  // after LOST_BANK_LATENCY cycles, and every other load at HIT_LATENCY. The
  // latency is read as each response leaves the pins, so the count covers
  // every load of the stream.
  task automatic write_back_read_loads();
    logic [47:0] hit_vas[$];
    logic [47:0] dirty_va;
    line_addr_t  dirty_line;
    int          slow [2];
    int          slow_latency [2];
    int          waited;

    // lp0 reads data banks 0 to 3 and metadata bank 2, lp1 data banks 4 to
    // 7 and metadata bank 3, so the pipes never take a bank from each other.
    for (int k = 0; k < 4; k++) begin
      hit_vas.push_back(va_at(k, 12 + k, (k < 2) ? 36 : 38, 0));
    end
    dirty_va   = va_at(4, 11, 37, 0);
    dirty_line = pa_of(dirty_va) >> 6;
    warm_lines('{hit_vas[0], hit_vas[1], hit_vas[2], hit_vas[3], dirty_va});
    push_store(dirty_va + 48'd8, 2'd3, random_word());
    wait_until_quiet(5000);
    cycles(50);

    for (int c = 0; c < 160; c++) begin
      push_load(0, hit_vas[c % 2] + 48'(8 * (c % 4)), 2'd3, 1'b0);
      push_load(1, hit_vas[2 + c % 2] + 48'(8 * (4 + c % 4)), 2'd3, 1'b0);
    end
    slow = '{0, 0};
    slow_latency = '{0, 0};
    cycles(40);
    link.want_binv(dirty_line, 1);

    // A response on the pins now is sampled at the next edge, which
    // counts as cycle + 1.
    waited = 0;
    while (!(pipes_idle() && loads_done())) begin
      cycles(1);
      for (int p = 0; p < 2; p++) begin
        if (lp_resp_valid[p] === 1'b1 && inflight[p].exists(int'(lp_resp_id[p]))) begin
          int latency;
          latency = int'(cycle + 1 - inflight[p][int'(lp_resp_id[p])].accepted);
          if (latency != HIT_LATENCY) begin
            slow[p]++;
            slow_latency[p] = latency;
          end
        end
      end
      waited++;
      if (waited > 5000) begin
        fail("loads beside a write-back read did not drain within 5000 cycles");
      end
    end
    wait_binv_answered(dirty_line, 2000);
    note($sformatf("write-back read: %0d and %0d loads delayed, to %0d and %0d cycles", slow[0], slow[1],
                   slow_latency[0], slow_latency[1]));
    if (link.binv_data_answers == 0) begin
      fail("the probe of a dirty line was not answered with data");
    end
    if (slow[0] + slow[1] == 0) begin
      fail("the write-back read met no load of the stream");
    end
    for (int p = 0; p < 2; p++) begin
      if (slow[p] > 1 || (slow[p] == 1 && slow_latency[p] != LOST_BANK_LATENCY)) begin
        fail($sformatf("a write-back read delayed %0d loads on pipe %0d (the last to %0d cycles), not at most one to %0d",
                       slow[p], p, slow_latency[p], LOST_BANK_LATENCY));
      end
    end
  endtask

  // ==========================================================================
  // Stores that fail their check on a line whose fill fails
  // ==========================================================================

  // The data line of bad_va fails every fill. Granule 2 of the line is made
  // unaddressable and granule 3 gets a count of 8. A store that fails its
  // check is dropped with code 1 or 2 and never asks for its data line, and
  // only the store that passes is dropped with code 4. Loads of the same
  // bytes return code 4, since they wait for the data line. The first
  // stores read the metadata byte from the bank once the shadow write has
  // drained. The last ones follow a shadow write at once, and the first of
  // them takes the byte from the queue (random at seeds 27, 155 and 169).
  task automatic failed_checks_on_bad_line(logic [47:0] bad_va);
    logic [47:0] unaddressable_va;
    logic [47:0] bounded_va;

    unaddressable_va = bad_va + 48'd32;
    bounded_va       = bad_va + 48'd48;
    push_shadow(unaddressable_va, 2'd1, 64'h0000_0000_0000_8872);
    wait_until_quiet(5000);
    cycles(100);

    push_store(unaddressable_va + 48'd4, 2'd2, random_word());
    push_store(unaddressable_va, 2'd3, random_word());
    push_store(bounded_va + 48'd8, 2'd3, random_word());
    push_store(bounded_va + 48'd12, 2'd1, random_word());
    push_store(bounded_va, 2'd3, random_word());
    wait_until_quiet(5000);
    loads_over_granule(unaddressable_va);
    loads_over_granule(bounded_va);
    wait_until_quiet(5000);
    compare_counters();

    push_shadow(unaddressable_va, 2'd1, 64'h0000_0000_0000_8A0E);
    push_store(unaddressable_va + 48'd2, 2'd1, random_word());
    push_store(bounded_va + 48'd8, 2'd2, random_word());
    push_store(bounded_va + 48'd4, 2'd2, random_word());
    wait_until_quiet(5000);
    compare_counters();
  endtask
