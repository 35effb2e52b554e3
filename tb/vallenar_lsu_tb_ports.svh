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
              if (cycle - inflight[1][id].accepted > BANK_WAIT_BOUND) begin
                fail({$sformatf("lp1 load of va 0x%0h (data bank %0d, row %0d) accepted at cycle %0d ", other_va,
                                other_va[5:3], other_va[11:6], inflight[1][id].accepted),
                      $sformatf("not returned after %0d cycles while lp0 loads row %0d of that bank ",
                                BANK_WAIT_BOUND, row_va[11:6]),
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
          if (fall_at >= 0 && switch_at < 0 && l2_binv_ready === 1'b0 && link.binv_owed.size() == 0
              && link.wb_credits >= 2 && !link.wb_open) begin
            switch_at = cycle + 1;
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
