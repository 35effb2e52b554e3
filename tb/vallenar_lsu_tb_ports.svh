// ============================================================================
// vallenar_lsu_tb_ports.svh  --  runs of faults seen at the ports
// ============================================================================

  // ==========================================================================
  // bank_fairness
  // ==========================================================================

  localparam int BANK_WAIT_BOUND = 100;   // cycles a requester that lost its bank may wait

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
            fail($sformatf({"store to REQ (va 0x%0h) accepted at cycle %0d: its line 0x%0h not requested within %0d ",
                            "cycles while lp0 loads GRANT (va 0x%0h), in the same metadata bank, in every cycle"},
                           req_va, accepted_at, {req_line, 6'h0}, BANK_WAIT_BOUND, grant_va));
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
              if (cycle - inflight[1][id].accepted > BANK_WAIT_BOUND) begin
                fail($sformatf({"lp1 load of va 0x%0h (data bank %0d, row %0d) accepted at cycle %0d not returned ",
                                "after %0d cycles while lp0 loads row %0d of that bank every %0d cycles (phase %0d)"},
                               other_va, other_va[5:3], other_va[11:6], inflight[1][id].accepted,
                               BANK_WAIT_BOUND, row_va[11:6], spacing, phase));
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
