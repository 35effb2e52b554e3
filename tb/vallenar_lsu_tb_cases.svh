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

