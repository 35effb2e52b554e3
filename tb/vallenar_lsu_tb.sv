// ============================================================================
// vallenar_lsu_tb.sv  --  self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module vallenar_lsu_tb;

  import lsu_ref_pkg::*;
  import lsu_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int    CORE_RESET_ENTRY   = 4;      // clk edges for rst_n to reach the ports
  localparam int    CORE_RESET_EXIT    = 5;      // clk edges still held after release
  localparam int    RING_RESET_ENTRY   = 4;      // ring_clk edges for ring_rst_n to reach the ring
  localparam int    RING_TIMEOUT       = 8;      // ring_clk edges for a packet to come back
  localparam int    LOAD_LIMIT         = 20000;  // clk edges for any load to return
  localparam int    LINE_PASS_BOUND    = 30;     // other line requests before a waiting load's own
  localparam real   RING_PERIOD_NS     = 10.0;
  localparam real   RING_PHASE_NS      = 3.217;

  localparam logic [27:0] BASE_A       = 28'h020_0000;
  localparam logic [27:0] BASE_B       = 28'h030_0000;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic              clk;
  logic              rst_n;
  logic              ring_clk;
  logic              ring_rst_n;

  logic              lp_req_valid  [2];
  logic [7:0]        lp_req_id     [2];
  logic [47:0]       lp_req_va     [2];
  logic [39:0]       lp_req_pa     [2];
  logic [1:0]        lp_req_size   [2];
  logic              lp_req_signed [2];
  logic              lp_req_ready  [2];
  logic              lp_resp_valid [2];
  logic [7:0]        lp_resp_id    [2];
  logic [63:0]       lp_resp_data  [2];
  logic [2:0]        lp_resp_fault [2];

  logic              sp_req_valid;
  logic [1:0]        sp_req_op;
  logic [7:0]        sp_req_id;
  logic [47:0]       sp_req_va;
  logic [39:0]       sp_req_pa;
  logic [1:0]        sp_req_size;
  logic [63:0]       sp_req_data;
  logic              sp_req_ready;

  logic              l2_req_valid;
  logic [2:0]        l2_req_id;
  logic [39:6]       l2_req_addr;
  logic              l2_req_ready;
  logic              l2_binv_valid;
  logic [39:6]       l2_binv_addr;
  logic              l2_binv_ready;
  logic              l2_fill_valid;
  logic [2:0]        l2_fill_id;
  logic              l2_fill_beat;
  logic              l2_fill_error;
  logic [255:0]      l2_fill_data;
  logic              l2_fill_credit;
  logic              l2_wb_valid;
  logic [1:0]        l2_wb_kind;
  logic [39:6]       l2_wb_addr;
  logic              l2_wb_beat;
  logic [255:0]      l2_wb_data;
  logic              l2_wb_credit;

  logic              ring_in_valid;
  logic              ring_in_write;
  logic [11:0]       ring_in_addr;
  logic [31:0]       ring_in_data;
  logic              ring_out_valid;
  logic              ring_out_write;
  logic [11:0]       ring_out_addr;
  logic [31:0]       ring_out_data;

  logic              scan_en;
  logic [15:0]       scan_in;
  logic [15:0]       scan_out;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  vallenar_lsu dut (
    .lp0_req_valid  (lp_req_valid[0]),
    .lp0_req_id     (lp_req_id[0]),
    .lp0_req_va     (lp_req_va[0]),
    .lp0_req_pa     (lp_req_pa[0]),
    .lp0_req_size   (lp_req_size[0]),
    .lp0_req_signed (lp_req_signed[0]),
    .lp0_req_ready  (lp_req_ready[0]),
    .lp0_resp_valid (lp_resp_valid[0]),
    .lp0_resp_id    (lp_resp_id[0]),
    .lp0_resp_data  (lp_resp_data[0]),
    .lp0_resp_fault (lp_resp_fault[0]),
    .lp1_req_valid  (lp_req_valid[1]),
    .lp1_req_id     (lp_req_id[1]),
    .lp1_req_va     (lp_req_va[1]),
    .lp1_req_pa     (lp_req_pa[1]),
    .lp1_req_size   (lp_req_size[1]),
    .lp1_req_signed (lp_req_signed[1]),
    .lp1_req_ready  (lp_req_ready[1]),
    .lp1_resp_valid (lp_resp_valid[1]),
    .lp1_resp_id    (lp_resp_id[1]),
    .lp1_resp_data  (lp_resp_data[1]),
    .lp1_resp_fault (lp_resp_fault[1]),
    .sp_req_valid   (sp_req_valid),
    .sp_req_op      (sp_req_op),
    .sp_req_id      (sp_req_id),
    .sp_req_va      (sp_req_va),
    .sp_req_pa      (sp_req_pa),
    .sp_req_size    (sp_req_size),
    .sp_req_data    (sp_req_data),
    .sp_req_ready   (sp_req_ready),
    .clk            (clk),
    .rst_n          (rst_n),
    .l2_req_valid   (l2_req_valid),
    .l2_req_id      (l2_req_id),
    .l2_req_addr    (l2_req_addr),
    .l2_req_ready   (l2_req_ready),
    .l2_binv_valid  (l2_binv_valid),
    .l2_binv_addr   (l2_binv_addr),
    .l2_binv_ready  (l2_binv_ready),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_beat   (l2_fill_beat),
    .l2_fill_error  (l2_fill_error),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .l2_wb_valid    (l2_wb_valid),
    .l2_wb_kind     (l2_wb_kind),
    .l2_wb_addr     (l2_wb_addr),
    .l2_wb_beat     (l2_wb_beat),
    .l2_wb_data     (l2_wb_data),
    .l2_wb_credit   (l2_wb_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [47:0] va;
    logic [39:0] pa;
    logic [1:0]  size;
    logic        sign;
    int          gap;
  } load_op_t;

  typedef struct {
    logic [1:0]  op;
    logic [47:0] va;
    logic [39:0] pa;
    logic [1:0]  size;
    logic [63:0] data;
    int          gap;
  } store_op_t;

  typedef struct {
    logic [63:0] data;
    logic [2:0]  fault;
    bit          dual;
    logic [63:0] data_new;
    logic [2:0]  fault_new;
    longint      accepted;
    longint      order;
    logic [47:0] va;
    logic [39:0] pa;
    logic [1:0]  size;
    bit          sign;
    bit          measured;
    bit          ordered;
    int          passed;
    config_t     cfg;
    config_t     cfg_new;
  } load_expect_t;

  lsu_ref_model  model;
  lsu_link_model link;
  lsu_random     rng;
  lsu_random     link_random;

  string         test_name;
  int            seed;
  longint        trace_from;
  real           period_ns;
  longint        cycle;
  longint        ring_cycle;
  longint        cycle_limit;
  bit            finished;
  bit            reset_seen;

  // Pipes
  load_op_t      load_queue   [2][$];
  store_op_t     store_queue  [$];
  bit            load_busy    [2];
  int            load_gap     [2];
  bit            store_busy;
  int            store_gap;
  load_op_t      load_current [2];
  store_op_t     store_current;
  load_expect_t  inflight     [2][int];
  bit            pipes_paused;
  longint        sequence_count;

  // Configuration changes in flight
  bit            change_pending;
  config_t       change_config;
  longint        old_label_max;
  longint        new_label_min;
  int            change_windows;
  int            binv_taken_in_change;
  int            binv_low_allowance;
  bit            binv_low_unexplained;
  bit            binv_low_for_request;
  bit            binv_configured;
  bit            exact_latency;
  int            latency_misses;
  string         latency_message;
  bit            request_ready_stated;
  bit            request_waiting;
  logic [2:0]    request_waiting_id;
  logic [39:6]   request_waiting_addr;
  realtime       core_release_time;
  realtime       ring_release_time;
  bit            ready_seen      [3];
  realtime       ready_seen_time [3];

  // Reset tracking
  int            core_reset_edges;
  int            core_release_edges;
  bit            core_in_reset;
  int            ring_reset_edges;
  bit            counters_tracked;

  // Statistics
  longint        loads_accepted;
  longint        stores_accepted;
  longint        loads_returned;
  longint        lp_stalled    [2];
  longint        sp_stalled;
  bit            measuring;
  longint        measured_loads;
  longint        measured_stores;
  int            measured_latency_max;
  int            latency_max;
  int            last_latency [2];
  longint        window_requests;
  bit            order_check;
  int            line_pass_limit;
  int            passed_max;
  longint        bus_errors_excused;
  longint        requests_by_line [line_addr_t];
  line_addr_t    victim_lines     [$];

  // Ring transactions
  bit            ring_request;
  bit            ring_sent;
  bit            ring_done;
  bit            ring_dropped;
  bit            ring_expect_drop;
  bit            ring_req_write;
  logic [3:0]    ring_req_hop;
  logic [7:0]    ring_req_addr;
  logic [31:0]   ring_req_data;
  logic [31:0]   ring_result;
  longint        ring_sent_at;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string message);
    if (!finished) begin
      finished = 1'b1;
      $display("[%0t] cycle %0d: check failed: %s", $time, cycle, message);
      $display("BENCH FAIL: %s (test %s)", message, test_name);
      $finish;
    end
  endfunction

  // +trace_from=N prints every port event from cycle N on.
  function automatic void trace(string message);
    if (trace_from >= 0 && cycle >= trace_from) begin
      $display("trace %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] cycle %0d: %s", $time, cycle, message);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    real period_ps;
    real high_ns;
    real low_ns;

    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_from = -1;
    void'($value$plusargs("trace_from=%d", trace_from));
    period_ps = $floor(period_ns * 1000.0 + 0.5);
    high_ns   = $floor(period_ps / 2.0) / 1000.0;
    low_ns    = (period_ps / 1000.0) - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns)  clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges drift against clk.
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Pipe drivers
  // ==========================================================================

  function automatic logic [7:0] free_load_id(int pipe);
    int start;
    start = rng.range(0, 255);
    for (int i = 0; i < 256; i++) begin
      if (!inflight[pipe].exists((start + i) % 256)) begin
        return 8'((start + i) % 256);
      end
    end
    fail($sformatf("no free id on load pipe %0d", pipe));
    return 8'd0;
  endfunction

  // During a configuration change a store-pipe operation waits unless both
  // configurations give it the same outcome and the same target.
  function automatic bit store_concordant(store_op_t op);
    logic [2:0] outcome_old;
    logic [2:0] outcome_new;
    if (!change_pending) begin
      return 1'b1;
    end
    outcome_old = model.store_outcome(op.op, op.va, op.pa, op.size, model.active);
    outcome_new = model.store_outcome(op.op, op.va, op.pa, op.size, change_config);
    if (outcome_old != outcome_new) begin
      return 1'b0;
    end
    if (op.op == OP_SHADOW && outcome_old == FAULT_NONE
        && shadow_address(op.va, model.active.base) != shadow_address(op.va, change_config.base)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void present_pipes();
    for (int p = 0; p < 2; p++) begin
      if (!load_busy[p]) begin
        if (load_gap[p] > 0) begin
          load_gap[p]--;
        end else if (!pipes_paused && load_queue[p].size() != 0) begin
          load_current[p] = load_queue[p].pop_front();
          if (load_current[p].gap > 0) begin
            load_gap[p] = load_current[p].gap - 1;
          end else begin
            load_busy[p]        = 1'b1;
            lp_req_id[p]       <= free_load_id(p);
            lp_req_va[p]       <= load_current[p].va;
            lp_req_pa[p]       <= load_current[p].pa;
            lp_req_size[p]     <= load_current[p].size;
            lp_req_signed[p]   <= load_current[p].sign;
          end
        end
      end
      lp_req_valid[p] <= load_busy[p];
    end

    if (!store_busy) begin
      if (store_gap > 0) begin
        store_gap--;
      end else if (!pipes_paused && store_queue.size() != 0 && store_concordant(store_queue[0])) begin
        store_current = store_queue.pop_front();
        if (store_current.gap > 0) begin
          store_gap = store_current.gap - 1;
        end else begin
          store_busy   = 1'b1;
          sp_req_op   <= store_current.op;
          sp_req_id   <= 8'(rng.range(0, 255));
          sp_req_va   <= store_current.va;
          sp_req_pa   <= store_current.pa;
          sp_req_size <= store_current.size;
          sp_req_data <= store_current.data;
        end
      end
    end
    sp_req_valid <= store_busy;
  endfunction

  function automatic void clear_pipes();
    for (int p = 0; p < 2; p++) begin
      load_queue[p].delete();
      inflight[p].delete();
      load_busy[p] = 1'b0;
      load_gap[p]  = 0;
    end
    store_queue.delete();
    store_busy = 1'b0;
    store_gap  = 0;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void accept_load(int pipe);
    load_expect_t entry;
    int           id;
    id = int'(lp_req_id[pipe]);
    if (inflight[pipe].exists(id)) begin
      fail($sformatf("bench reused id %0d on load pipe %0d", id, pipe));
    end
    entry.va       = lp_req_va[pipe];
    entry.pa       = lp_req_pa[pipe];
    entry.size     = lp_req_size[pipe];
    entry.sign     = lp_req_signed[pipe];
    entry.accepted = cycle;
    entry.order = ++sequence_count;
    entry.measured = measuring;
    entry.ordered  = order_check;
    entry.passed   = 0;
    entry.cfg      = model.active;
    entry.cfg_new  = change_pending ? change_config : model.active;
    model.load_result(entry.va, entry.pa, entry.size, entry.sign, model.active, entry.data, entry.fault);
    entry.dual      = 1'b0;
    entry.data_new  = entry.data;
    entry.fault_new = entry.fault;
    if (change_pending) begin
      model.load_result(entry.va, entry.pa, entry.size, entry.sign, change_config, entry.data_new,
                        entry.fault_new);
      entry.dual = (entry.data_new != entry.data) || (entry.fault_new != entry.fault);
    end
    inflight[pipe][id] = entry;
    load_busy[pipe]    = 1'b0;
    trace($sformatf("lp%0d accept id %0d va 0x%0h size %0d expect 0x%016h fault %0d%s", pipe, id, entry.va,
                    entry.size, entry.data, entry.fault, entry.dual ? " (dual)" : ""));
    loads_accepted++;
    if (measuring) begin
      measured_loads++;
    end
  endfunction

  function automatic void accept_store();
    logic [2:0] outcome;
    if (!store_concordant(store_current)) begin
      fail("bench presented a store-pipe operation whose outcome depends on a pending configuration change");
    end
    outcome    = model.store_accept(store_current.op, store_current.va, store_current.pa, store_current.size,
                                    store_current.data, model.active);
    trace($sformatf("sp accept op %0d va 0x%0h size %0d data 0x%016h outcome %0d", store_current.op,
                    store_current.va, store_current.size, store_current.data, outcome));
    store_busy = 1'b0;
    stores_accepted++;
    if (measuring) begin
      measured_stores++;
    end
  endfunction

  function automatic void check_response(int pipe);
    load_expect_t entry;
    int           id;
    bit           old_match;
    bit           new_match;
    int           latency;

    if ($isunknown(lp_resp_id[pipe]) || $isunknown(lp_resp_data[pipe]) || $isunknown(lp_resp_fault[pipe])) begin
      fail($sformatf("load pipe %0d response carries unknown bits", pipe));
      return;
    end
    id = int'(lp_resp_id[pipe]);
    trace($sformatf("lp%0d response id %0d data 0x%016h fault %0d", pipe, id, lp_resp_data[pipe],
                    lp_resp_fault[pipe]));
    if (!inflight[pipe].exists(id)) begin
      fail($sformatf("load pipe %0d response id %0d without an accepted load", pipe, id));
      return;
    end
    entry     = inflight[pipe][id];
    old_match = (lp_resp_data[pipe] == entry.data) && (lp_resp_fault[pipe] == entry.fault);
    new_match = (lp_resp_data[pipe] == entry.data_new) && (lp_resp_fault[pipe] == entry.fault_new);
    if (!old_match && !new_match && lp_resp_fault[pipe] == FAULT_BUS && lp_resp_data[pipe] == 64'd0
        && (model.bus_error_possible(entry.va, entry.pa, entry.size, entry.cfg, entry.accepted)
            || model.bus_error_possible(entry.va, entry.pa, entry.size, entry.cfg_new, entry.accepted))) begin
      trace($sformatf("lp%0d id %0d code 4, accepted at %0d, failed fill of its data line ended at %0d", pipe,
                      id, entry.accepted,
                      model.fill_failed_at.exists(entry.pa[39:6]) ? model.fill_failed_at[entry.pa[39:6]] : -1));
      bus_errors_excused++;
      inflight[pipe].delete(id);
      loads_returned++;
      return;
    end
    if (!old_match && !new_match) begin
      fail({$sformatf("load pipe %0d id %0d va 0x%0h pa 0x%0h size %0d signed %0d: ", pipe, id, entry.va,
                      entry.pa, entry.size, entry.sign),
            $sformatf("got data 0x%016h fault %0d, expected data 0x%016h fault %0d", lp_resp_data[pipe],
                      lp_resp_fault[pipe], entry.data, entry.fault),
            entry.dual ? $sformatf(" (or 0x%016h fault %0d under the new configuration)", entry.data_new,
                                   entry.fault_new) : ""});
      return;
    end
    if (entry.dual) begin
      if (old_match && entry.order > old_label_max) begin
        old_label_max = entry.order;
      end
      if (new_match && entry.order < new_label_min) begin
        new_label_min = entry.order;
      end
      if (old_label_max > new_label_min) begin
        fail("a load used the old configuration after a younger load had used the new one");
      end
    end
    latency = int'(cycle - entry.accepted);
    last_latency[pipe] = latency;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (entry.measured && latency > measured_latency_max) begin
      measured_latency_max = latency;
    end
    if (entry.measured && exact_latency && latency != HIT_LATENCY) begin
      if (latency_misses == 0) begin
        latency_message = $sformatf("conflict-free hit on load pipe %0d (va 0x%0h) took %0d cycles, not %0d",
                                    pipe, entry.va, latency, HIT_LATENCY);
      end
      latency_misses++;
    end
    inflight[pipe].delete(id);
    loads_returned++;
  endfunction

  // While order_check is set, every L2 request comes from a waiting load's
  // data line. A load accepted then may see at most LINE_PASS_BOUND requests
  // for other lines before the one for its own line.
  function automatic void count_passed(line_addr_t line);
    for (int p = 0; p < 2; p++) begin
      foreach (inflight[p][id]) begin
        if (inflight[p][id].ordered) begin
          if (line == inflight[p][id].pa[39:6]) begin
            inflight[p][id].ordered = 1'b0;
          end else begin
            inflight[p][id].passed++;
            if (inflight[p][id].passed > passed_max) begin
              passed_max = inflight[p][id].passed;
            end
            if (inflight[p][id].passed > line_pass_limit) begin
              fail($sformatf("load pipe %0d id %0d (va 0x%0h) waits for its line behind %0d requests for other lines",
                             p, id, inflight[p][id].va, inflight[p][id].passed));
            end
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Clock-domain kernel
  // ==========================================================================

  function automatic bit output_unknown();
    return $isunknown({lp_req_ready[0], lp_req_ready[1], sp_req_ready, lp_resp_valid[0], lp_resp_valid[1],
                       l2_req_valid, l2_binv_ready, l2_fill_credit, l2_wb_valid});
  endfunction

  function automatic void enter_core_reset();
    core_in_reset        = 1'b1;
    ready_seen           = '{1'b0, 1'b0, 1'b0};
    binv_configured      = 1'b0;
    binv_low_unexplained = 1'b0;
    binv_low_for_request = 1'b0;
    request_waiting      = 1'b0;
    link.reset();
    model.rebase(link.image);
    model.active = model.staged;
    foreach (model.fault_count[i]) begin
      model.fault_count[i] = 0;
    end
    clear_pipes();
    if (change_pending) begin
      change_pending = 1'b0;
    end
  endfunction

  function automatic void check_quiet_in_reset();
    if (output_unknown()) begin
      fail("an output is unknown while rst_n is held");
    end
    if (lp_req_ready[0] || lp_req_ready[1] || sp_req_ready) begin
      fail("a pipe is ready while the clk domain is in reset");
    end
    if (l2_binv_ready) begin
      fail("l2_binv_ready is high while the clk domain is in reset");
    end
    if (l2_req_valid || l2_wb_valid || l2_fill_credit) begin
      fail("the L2 link is driven while the clk domain is in reset");
    end
    if (lp_resp_valid[0] || lp_resp_valid[1]) begin
      fail("a load response while the clk domain is in reset");
    end
  endfunction

  function automatic void link_events();
    bit           fill_valid;
    logic [2:0]   fill_id;
    bit           fill_beat;
    bit           fill_error;
    logic [255:0] fill_data;
    bit           binv_valid;
    line_addr_t   binv_line;

    // l2_binv_ready may be low only before the first configuration lands,
    // in the switch cycle of a configuration change, while answers wait for
    // write-back credits, or in the cycle before a new request appears on
    // the request pins, though never in two cycles in a row for a request.
    // The ready sampled now was set a cycle ago, so it is judged before this
    // edge's beats are taken. A low ready with none of the other reasons is
    // judged one cycle later, when the pins show whether a request was
    // loaded at its edge.
    if (trace_from >= 0 && cycle >= trace_from) begin
      trace($sformatf("ready lp0 %0d lp1 %0d sp %0d binv %0d, credits fill %0d wb %0d, change %0d",
                      lp_req_ready[0], lp_req_ready[1], sp_req_ready, l2_binv_ready, link.fill_credits,
                      link.wb_credits, change_pending));
    end
    if (binv_low_unexplained) begin
      if (l2_req_valid && !request_waiting && !binv_low_for_request) begin
        binv_low_for_request = 1'b1;
      end else if (binv_low_allowance > 0) begin
        binv_low_allowance--;
        binv_low_for_request = 1'b0;
      end else if (l2_req_valid && !request_waiting) begin
        fail("l2_binv_ready is low for a new request in two cycles in a row");
      end else begin
        fail({"l2_binv_ready is low with no answer waiting, outside the switch cycle of a change",
              " and with no new request at its edge"});
      end
    end else begin
      binv_low_for_request = 1'b0;
    end
    binv_low_unexplained = 1'b0;
    if (l2_binv_ready) begin
      binv_configured = 1'b1;
    end else if (binv_configured && link.binv_owed.size() == 0 && link.wb_credits >= 2 && !link.wb_open) begin
      binv_low_unexplained = 1'b1;
    end

    if (l2_req_valid && !$isunknown(l2_req_addr)) begin
      link.request_presented(l2_req_addr, cycle);
    end
    if (request_waiting && (!l2_req_valid || l2_req_id != request_waiting_id
                            || l2_req_addr != request_waiting_addr)) begin
      fail("an L2 request changed or was withdrawn before it was accepted");
    end
    // The L2 states its readiness one cycle ahead: a request is taken where
    // valid is high and ready was high at the edge before.
    request_waiting      = l2_req_valid && !request_ready_stated;
    request_waiting_id   = l2_req_id;
    request_waiting_addr = l2_req_addr;
    if (l2_req_valid && request_ready_stated) begin
      if ($isunknown({l2_req_id, l2_req_addr})) begin
        fail("L2 request carries unknown bits");
      end
      trace($sformatf("L2 request id %0d line 0x%0h", l2_req_id, {l2_req_addr, 6'h0}));
      link.request(l2_req_id, l2_req_addr, cycle);
      count_passed(l2_req_addr);
      if (!requests_by_line.exists(l2_req_addr)) begin
        requests_by_line[l2_req_addr] = 0;
      end
      requests_by_line[l2_req_addr]++;
      if (measuring) begin
        window_requests++;
      end
    end
    link.fill_credit(l2_fill_credit, cycle);
    if (l2_wb_valid) begin
      if ($isunknown({l2_wb_kind, l2_wb_addr, l2_wb_beat, l2_wb_data})) begin
        fail("write-back beat carries unknown bits");
      end
      trace($sformatf("write-back kind %0d line 0x%0h beat %0d data 0x%0h", l2_wb_kind, {l2_wb_addr, 6'h0},
                      l2_wb_beat, l2_wb_data));
      link.change_open = change_pending;
      link.wb_beat(l2_wb_kind, l2_wb_addr, l2_wb_beat, l2_wb_data, cycle);
      if (l2_wb_kind == WB_VICTIM && !l2_wb_beat) begin
        victim_lines.push_back(l2_wb_addr);
      end
    end

    if (l2_binv_valid && l2_binv_ready) begin
      trace($sformatf("back-invalidate taken line 0x%0h", {l2_binv_addr, 6'h0}));
      link.binv_accepted(cycle);
      link.binv_met_request(l2_binv_addr, request_waiting && request_waiting_addr == l2_binv_addr);
      if (change_pending) begin
        binv_taken_in_change++;
      end
    end
    link.check_time(cycle);
    if (link.error != "") begin
      fail(link.error);
    end

    request_ready_stated = l2_req_ready;
    l2_req_ready <= link.next_request_ready(request_ready_stated);
    link.next_fill(cycle, fill_valid, fill_id, fill_beat, fill_error, fill_data);
    if (fill_valid) begin
      trace($sformatf("fill id %0d beat %0d error %0d data 0x%0h", fill_id, fill_beat, fill_error, fill_data));
    end
    l2_fill_valid <= fill_valid;
    l2_fill_id    <= fill_id;
    l2_fill_beat  <= fill_beat;
    l2_fill_error <= fill_error;
    l2_fill_data  <= fill_data;
    l2_wb_credit  <= link.next_wb_credit(cycle);
    link.release_due_binv(cycle);
    link.next_binv(binv_valid, binv_line);
    l2_binv_valid <= binv_valid;
    l2_binv_addr  <= binv_line;
  endfunction

  function automatic void link_idle_drive();
    request_ready_stated = l2_req_ready;
    l2_req_ready  <= 1'b0;
    l2_fill_valid <= 1'b0;
    l2_wb_credit  <= 1'b0;
    l2_binv_valid <= 1'b0;
  endfunction

  always @(posedge clk) begin : kernel
    if (!finished) begin
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: test still running after %0d cycles", cycle_limit));
      end

      // Reset of the clk domain
      if (!rst_n) begin
        if (!core_in_reset) begin
          enter_core_reset();
        end
        reset_seen = 1'b1;
        core_reset_edges++;
        core_release_edges = 0;
        if (core_reset_edges > CORE_RESET_ENTRY) begin
          check_quiet_in_reset();
        end
        link_idle_drive();
        for (int p = 0; p < 2; p++) begin
          if (lp_req_valid[p] && lp_req_ready[p] === 1'b1) begin
            load_busy[p] = 1'b0;
          end
        end
        if (sp_req_valid && sp_req_ready === 1'b1) begin
          store_busy = 1'b0;
        end
        present_pipes();
      end else if (reset_seen) begin
        if (core_in_reset) begin
          core_in_reset    = 1'b0;
          core_reset_edges = 0;
        end
        core_release_edges++;
        if (output_unknown()) begin
          fail("a control output is unknown after reset");
        end
        if (core_release_edges <= CORE_RESET_EXIT && (lp_req_ready[0] || lp_req_ready[1] || sp_req_ready
                                                      || l2_binv_ready)) begin
          fail("a port is ready in the first cycles after rst_n rises, while the clk domain is still in reset");
        end

        for (int p = 0; p < 3; p++) begin
          if (!ready_seen[p] && (p == 2 ? sp_req_ready : lp_req_ready[p])) begin
            ready_seen[p]      = 1'b1;
            ready_seen_time[p] = $realtime;
          end
        end

        // Responses first: a response can only answer an earlier acceptance.
        for (int p = 0; p < 2; p++) begin
          if (lp_resp_valid[p]) begin
            check_response(p);
          end
        end

        // Acceptances in program order
        for (int p = 0; p < 2; p++) begin
          if (lp_req_valid[p] && lp_req_ready[p]) begin
            accept_load(p);
          end else if (lp_req_valid[p]) begin
            lp_stalled[p]++;
          end
        end
        if (sp_req_valid && sp_req_ready) begin
          accept_store();
        end else if (sp_req_valid) begin
          sp_stalled++;
        end

        link_events();
        present_pipes();

        for (int p = 0; p < 2; p++) begin
          int id;
          if (inflight[p].first(id)) begin
            do begin
              if (cycle - inflight[p][id].accepted > LOAD_LIMIT) begin
                fail($sformatf("load pipe %0d id %0d (va 0x%0h) not returned after %0d cycles", p, id,
                               inflight[p][id].va, LOAD_LIMIT));
              end
            end while (inflight[p].next(id));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Ring kernel
  // ==========================================================================

  always @(posedge ring_clk) begin : ring_kernel
    if (!finished) begin
      ring_cycle++;
      if (!ring_rst_n) begin
        ring_reset_edges++;
      end else begin
        ring_reset_edges = 0;
      end

      if (ring_out_valid === 1'b1) begin
        if (ring_reset_edges > RING_RESET_ENTRY) begin
          fail("ring packet forwarded while the ring domain is in reset");
        end else if (ring_sent && !ring_done) begin
          if (ring_out_addr[11:8] != ring_req_hop - 4'd1 || ring_out_addr[7:0] != ring_req_addr
              || ring_out_write != ring_req_write) begin
            fail($sformatf("ring packet came back as write %0d addr 0x%03h, sent write %0d hop %0d addr 0x%02h",
                           ring_out_write, ring_out_addr, ring_req_write, ring_req_hop, ring_req_addr));
          end else if ((ring_req_write || ring_req_hop != 4'd0) && ring_out_data != ring_req_data) begin
            fail($sformatf("ring packet data changed from 0x%08h to 0x%08h", ring_req_data, ring_out_data));
          end else if ($isunknown(ring_out_data)) begin
            fail("ring read returned unknown bits");
          end
          ring_result  = ring_out_data;
          ring_dropped = 1'b0;
          ring_done    = 1'b1;
        end else if (reset_seen && ring_rst_n && ring_reset_edges == 0 && !ring_expect_drop) begin
          fail($sformatf("ring packet 0x%03h came out with none outstanding", ring_out_addr));
        end
      end else if (ring_out_valid !== 1'b0 && reset_seen && ring_rst_n) begin
        fail("ring_out_valid is unknown");
      end

      if (ring_sent && !ring_done && ring_cycle - ring_sent_at > RING_TIMEOUT) begin
        ring_dropped = 1'b1;
        ring_done    = 1'b1;
      end

      ring_in_valid <= 1'b0;
      if (ring_request && !ring_sent) begin
        ring_in_valid <= 1'b1;
        ring_in_write <= ring_req_write;
        ring_in_addr  <= {ring_req_hop, ring_req_addr};
        ring_in_data  <= ring_req_data;
        ring_sent      = 1'b1;
        ring_sent_at   = ring_cycle;
      end
    end
  end

  // Returns 1 when the packet came back, 0 when the ring dropped it.
  task automatic ring_access(input  bit          write,
                             input  logic [3:0]  hop,
                             input  logic [7:0]  address,
                             input  logic [31:0] data,
                             output logic [31:0] result,
                             output bit          served);
    wait (!ring_request);
    ring_req_write = write;
    ring_req_hop   = hop;
    ring_req_addr  = address;
    ring_req_data  = data;
    ring_done      = 1'b0;
    ring_sent      = 1'b0;
    ring_dropped   = 1'b0;
    ring_request   = 1'b1;
    wait (ring_done);
    @(posedge ring_clk);
    result       = ring_result;
    served       = !ring_dropped;
    ring_request = 1'b0;
    ring_sent    = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    bit served;
    ring_access(1'b0, 4'd0, address, 32'hDEAD_BEEF, value, served);
    if (!served) begin
      fail($sformatf("ring read of 0x%02h was dropped", address));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit          served;
    ring_access(1'b1, 4'd0, address, value, result, served);
    if (!served) begin
      fail($sformatf("ring write of 0x%02h was dropped", address));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected) begin
      fail($sformatf("ring register 0x%02h (%s) reads 0x%08h, expected 0x%08h", address, what, value, expected));
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Returns at the falling edge before the rising edge that counts cycle
  // target, so that an operation pushed then is driven at that edge.
  task automatic wait_for_cycle(longint target);
    if (cycle >= target) begin
      fail($sformatf("bench asked to wait for cycle %0d at cycle %0d", target, cycle));
    end
    while (cycle < target - 1) begin
      cycles(1);
    end
  endtask

  // Sets a byte in memory before the block has fetched its line.
  function automatic void preload_byte(logic [39:0] pa, logic [7:0] value);
    if (link.request_outstanding(pa[39:6]) || link.granted(pa[39:6])) begin
      fail($sformatf("bench preloaded byte 0x%0h while the block may hold its line", pa));
    end
    model.preset_byte(pa, value);
    link.image.write_byte(pa, value);
  endfunction

  function automatic logic [39:0] pa_of(logic [47:0] va);
    return {4'h1, va[35:0]};
  endfunction

  // Addresses of the working set: page k in group g at data set s. The
  // upper page bits follow a pattern a page, so that every bit of
  // pa[35:24] is 0 on some pages and 1 on others.
  function automatic logic [47:0] va_at(int k, int g, int s, int offset);
    logic [11:0] upper [8];
    upper = '{12'h001, 12'hFFF, 12'hA5A, 12'h5A5, 12'h3C3, 12'hC3C, 12'h0F0, 12'hF0F};
    return {4'h0, 8'h00, upper[k % 8], 8'(k), 4'(g), 6'(s), 6'(offset)};
  endfunction

  function automatic line_addr_t meta_line(logic [47:0] va, logic [27:0] base);
    logic [39:0] sa;
    sa = shadow_address(va, base);
    return sa[39:6];
  endfunction

  function automatic void push_load(int pipe, logic [47:0] va, logic [1:0] size, bit sign);
    load_op_t op;
    op.va   = va;
    op.pa   = pa_of(va);
    op.size = size;
    op.sign = sign;
    op.gap  = 0;
    load_queue[pipe].push_back(op);
  endfunction

  function automatic void push_load_pa(int pipe, logic [47:0] va, logic [39:0] pa, logic [1:0] size, bit sign);
    load_op_t op;
    op.va   = va;
    op.pa   = pa;
    op.size = size;
    op.sign = sign;
    op.gap  = 0;
    load_queue[pipe].push_back(op);
  endfunction

  function automatic void push_load_gap(int pipe, int gap);
    load_op_t op;
    op     = '{default: '0};
    op.gap = gap;
    load_queue[pipe].push_back(op);
  endfunction

  function automatic void push_store_op(logic [1:0] kind, logic [47:0] va, logic [39:0] pa, logic [1:0] size,
                                        logic [63:0] data);
    store_op_t op;
    op.op   = kind;
    op.va   = va;
    op.pa   = pa;
    op.size = size;
    op.data = data;
    op.gap  = 0;
    store_queue.push_back(op);
  endfunction

  function automatic void push_store(logic [47:0] va, logic [1:0] size, logic [63:0] data);
    push_store_op(OP_STORE, va, pa_of(va), size, data);
  endfunction

  function automatic void push_shadow(logic [47:0] va, logic [1:0] size, logic [63:0] data);
    push_store_op(OP_SHADOW, va, pa_of(va), size, data);
  endfunction

  function automatic void push_store_gap(int gap);
    store_op_t op;
    op     = '{default: '0};
    op.gap = gap;
    store_queue.push_back(op);
  endfunction

  function automatic bit pipes_idle();
    return load_queue[0].size() == 0 && load_queue[1].size() == 0 && store_queue.size() == 0
        && !load_busy[0] && !load_busy[1] && !store_busy && load_gap[0] == 0 && load_gap[1] == 0
        && store_gap == 0;
  endfunction

  function automatic bit loads_done();
    return inflight[0].size() == 0 && inflight[1].size() == 0;
  endfunction

  task automatic wait_until_quiet(int limit);
    int waited;
    waited = 0;
    while (!(pipes_idle() && loads_done())) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d and %0d loads in flight, %0d stores queued)",
                       limit, inflight[0].size(), inflight[1].size(), store_queue.size()));
      end
    end
  endtask

  task automatic wait_link_idle(int limit);
    int waited;
    waited = 0;
    while (!link.idle()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("L2 link still busy after %0d cycles (%0d fills, %0d write-back beats, %0d probes)",
                       limit, link.requests.size(), link.wb_pending.size(), link.binv_owed.size()));
      end
    end
  endtask

  // Each ready may also drop for a replay cycle, so every pipe only has to
  // be seen ready once.
  task automatic wait_pipes_ready(int limit);
    int waited;
    bit seen [3];
    waited = 0;
    seen   = '{1'b0, 1'b0, 1'b0};
    while (!(seen[0] && seen[1] && seen[2])) begin
      cycles(1);
      seen[0] |= lp_req_ready[0] === 1'b1;
      seen[1] |= lp_req_ready[1] === 1'b1;
      seen[2] |= sp_req_ready === 1'b1;
      waited++;
      if (waited > limit) begin
        fail($sformatf("pipes not ready within %0d cycles", limit));
      end
    end
  endtask

  // Holds new presentations until every pipe has handed over its current one.
  task automatic pause_pipes();
    pipes_paused = 1'b1;
    while (load_busy[0] || load_busy[1] || store_busy) begin
      cycles(1);
    end
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic stage_config(config_t value);
    ring_write(REG_CTRL_STAGE, {31'd0, value.check_enable});
    ring_write(REG_BASE_STAGE, {4'd0, value.base});
    ring_write(REG_ASID_STAGE, {16'd0, value.asid});
    model.staged = value;
  endtask

  task automatic check_active_registers();
    ring_expect(REG_CTRL, {31'd0, model.active.check_enable}, "CTRL");
    ring_expect(REG_BASE, {4'd0, model.active.base}, "BASE");
    ring_expect(REG_ASID, {16'd0, model.active.asid}, "ASID");
  endtask

  task automatic open_change(config_t value);
    pause_pipes();
    change_config  = value;
    change_pending = 1'b1;
    old_label_max  = 0;
    new_label_min  = 64'h7FFF_FFFF_FFFF_FFFF;
    binv_low_allowance = 1;
    change_windows++;
    pipes_paused   = 1'b0;
  endtask

  task automatic close_change();
    binv_low_allowance = 0;
    model.active   = change_config;
    change_pending = 1'b0;
  endtask

  task automatic poll_clear(logic [7:0] address, logic [31:0] mask, int limit, string what);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      ring_read(address, value);
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s still in progress after %0d ring polls", what, limit));
      end
    end while ((value & mask) != 0);
  endtask

  task automatic wait_configured(int limit);
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      ring_read(REG_STATUS, value);
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS not configured and idle after %0d ring polls (0x%08h)", limit, value));
      end
    end while (value[0] != 1'b1 || value[1] != 1'b0 || value[2] != 1'b0);
  endtask

  task automatic commit(config_t value);
    stage_config(value);
    open_change(value);
    ring_write(REG_COMMIT, 32'd1);
    poll_clear(REG_COMMIT, 32'd1, 400, "commit");
    wait_configured(50);
    close_change();
    check_active_registers();
  endtask

  task automatic flush(bit with_data);
    if (model.staged != model.active) begin
      fail("bench flushed with staged values that differ from the active ones");
    end
    open_change(model.active);
    ring_write(REG_FLUSH, {30'd0, with_data, 1'b1});
    poll_clear(REG_FLUSH, 32'd1, 400, "flush");
    wait_configured(50);
    close_change();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(real length_ns, real skew_ns);
    fork
      core_reset(length_ns);
      begin
        #(skew_ns);
        ring_reset(length_ns);
      end
    join
  endtask

  task automatic random_phase();
    #(rng.range(0, 9999) / 1000.0);
  endtask

  always @(posedge rst_n) begin
    core_release_time = $realtime;
  end

  always @(posedge ring_rst_n) begin
    ring_release_time = $realtime;
  end

  // A ring reset brings its own configuration switch on the clk side.
  always @(negedge ring_rst_n) begin
    if (binv_low_allowance < 1) begin
      binv_low_allowance = 1;
    end
  end

  // After a reset the clk side comes back with the ring's staged values,
  // with empty caches and within RESET_READY ring_clk periods.
  task automatic recover_from_reset();
    realtime released;
    realtime ready_at;
    int      waited;
    waited = 0;
    while (!(ready_seen[0] && ready_seen[1] && ready_seen[2])) begin
      cycles(1);
      waited++;
      if (waited > 4000) begin
        fail("pipes not ready within 4000 cycles of a reset");
      end
    end
    released = (core_release_time > ring_release_time) ? core_release_time : ring_release_time;
    ready_at = ready_seen_time[0];
    for (int p = 1; p < 3; p++) begin
      if (ready_seen_time[p] > ready_at) begin
        ready_at = ready_seen_time[p];
      end
    end
    if (ready_at - released > RESET_READY * RING_PERIOD_NS + 2.0 * period_ns) begin
      fail($sformatf("pipes ready %0.1f ns after the reset release, later than %0d ring_clk periods",
                     ready_at - released, RESET_READY));
    end
    wait_configured(50);
    check_active_registers();
    binv_low_allowance = 0;
  endtask

  // ==========================================================================
  // Final checks
  // ==========================================================================

  task automatic compare_memory();
    line_addr_t lines[$];
    int         mismatches;
    foreach (model.memory.lines[line]) begin
      lines.push_back(line);
    end
    foreach (link.image.lines[line]) begin
      if (!model.memory.lines.exists(line)) begin
        lines.push_back(line);
      end
    end
    mismatches = 0;
    foreach (lines[i]) begin
      if (model.memory.read_line(lines[i]) != link.image.read_line(lines[i])) begin
        if (mismatches == 0) begin
          note($sformatf("line 0x%0h: L2 holds %0h", {lines[i], 6'h0}, link.image.read_line(lines[i])));
          note($sformatf("line 0x%0h: model has %0h", {lines[i], 6'h0}, model.memory.read_line(lines[i])));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d lines in the L2 differ from the model after the final flush", mismatches));
    end
  endtask

  task automatic compare_counters();
    string names [COUNTERS];
    names = '{"FAULT_UNADDR", "FAULT_BOUNDS", "FAULT_MISALIGN", "FAULT_BUS", "FAULT_ILLEGAL_OP"};
    ring_cycles(MIRROR_LAG + 4);
    for (int i = 0; i < COUNTERS; i++) begin
      ring_expect(REG_FAULT_FIRST + 8'(4 * i), 32'(model.fault_count[i]), names[i]);
    end
  endtask

  task automatic finish_test();
    wait_until_quiet(30000);
    link.release_wb_credits(cycle);
    flush(1'b1);
    wait_link_idle(5000);
    compare_memory();
    if (counters_tracked) begin
      compare_counters();
    end
    cycles(20);
    if (!loads_done()) begin
      fail("a load response arrived after the end of traffic or a load is still open");
    end
    $display("summary: %0d loads, %0d store-pipe operations, %0d L2 requests, %0d victim write-backs, %0d probes answered with data, %0d without",
             loads_accepted, stores_accepted, link.requests_seen, link.wb_victims, link.binv_data_answers,
             link.binv_empty_answers);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  function automatic logic [63:0] random_word();
    return rng.next();
  endfunction

  // An aligned access of a random size inside the 8-byte word at va.
  function automatic void aligned_access(input logic [47:0] word_va, output logic [47:0] va, output logic [1:0] size);
    size = 2'(rng.range(0, 3));
    va   = {word_va[47:3], 3'(rng.range(0, 7) & ~((1 << size) - 1))};
  endfunction

  function automatic logic [7:0] random_metadata();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 70) begin
      return 8'h90;
    end else if (pick < 85) begin
      return {1'b1, 2'(rng.range(0, 3)), 5'(rng.range(0, 16))};
    end else if (pick < 95) begin
      return {1'b0, 7'(rng.range(0, 127))};
    end
    return {1'b1, 2'b11, 5'(rng.range(8, 31))};
  endfunction

  function automatic logic [63:0] random_metadata_word();
    logic [63:0] value;
    for (int i = 0; i < 8; i++) begin
      value[8*i +: 8] = random_metadata();
    end
    return value;
  endfunction

  // Random working set: 8 pages in 2 groups over 4 data sets, now and then
  // any data set, with synonyms through va[47:44].
  function automatic logic [47:0] random_va(int sets);
    int          set_pick;
    logic [47:0] va;
    set_pick = 3 + 19 * rng.range(0, sets - 1);
    if (rng.chance(8)) begin
      set_pick = rng.range(0, 63);
    end
    va = va_at(rng.range(0, 7), rng.range(0, 1), set_pick, rng.range(0, 63));
    if (rng.chance(10)) begin
      va[47:44] = 4'(rng.range(1, 15));
    end
    return va;
  endfunction

  function automatic void random_traffic_step(int load_percent, int store_percent, int shadow_percent, int sets);
    logic [47:0] va;
    logic [1:0]  size;
    for (int p = 0; p < 2; p++) begin
      if (load_queue[p].size() < 2) begin
        if (rng.chance(load_percent)) begin
          aligned_access(random_va(sets), va, size);
          if (rng.chance(3)) begin
            va[2:0] = 3'(rng.range(1, 7));
            size    = 2'(rng.range(1, 3));
          end
          push_load(p, va, size, rng.chance(50));
        end else begin
          push_load_gap(p, rng.range(1, 3));
        end
      end
    end
    if (store_queue.size() < 2) begin
      if (rng.chance(store_percent)) begin
        int pick;
        pick = rng.range(0, 99);
        if (pick < shadow_percent) begin
          va   = random_va(sets);
          size = 2'(rng.range(0, 3));
          va[6:4] = 3'(rng.range(0, 8 - (1 << size)));
          if (size != 2'd0 && rng.chance(3)) begin
            va[6:4] = 3'(rng.range(9 - (1 << size), 7));
          end
          push_shadow(va, size, random_metadata_word());
        end else if (pick < shadow_percent + 1) begin
          push_store_op(2'(rng.range(2, 3)), random_va(sets), 40'd0, 2'd3, random_word());
          store_queue[$].pa = pa_of(store_queue[$].va);
        end else begin
          aligned_access(random_va(sets), va, size);
          if (rng.chance(3)) begin
            va[2:0] = 3'(rng.range(1, 7));
            size    = 2'(rng.range(1, 3));
          end
          push_store(va, size, random_word());
        end
      end else begin
        push_store_gap(rng.range(1, 3));
      end
    end
  endfunction

  task automatic random_traffic(int count, int load_percent, int store_percent, int shadow_percent, int sets,
                                int binv_percent);
    repeat (count) begin
      random_traffic_step(load_percent, store_percent, shadow_percent, sets);
      if (rng.chance(binv_percent) && link.binv_wanted.size() < 2) begin
        link.want_binv(pa_of(random_va(sets)) >> 6, 0);
      end
      cycles(1);
    end
  endtask

  // Loads to every word of the given lines, so that the lines and their
  // metadata are cached.
  task automatic warm_lines(logic [47:0] vas[$]);
    foreach (vas[i]) begin
      for (int w = 0; w < 8; w++) begin
        push_load(w % 2, {vas[i][47:6], 3'(w), 3'd0}, 2'd3, 1'b0);
      end
    end
    wait_until_quiet(20000);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  config_t config_a;
  config_t config_b;

  task automatic start_run();
    config_a = '{check_enable: 1'b1, base: BASE_A, asid: 16'h0011};
    config_b = '{check_enable: 1'b1, base: BASE_B, asid: 16'h0022};
    recover_from_reset();
    commit(config_a);
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    logic [47:0] lines[$];
    logic [47:0] va;
    logic [1:0]  size;
    int          window;
    longint      loads;
    longint      stores;
    real         rate;
    int          set;

    set = 5;
    start_run();
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 4; k++) begin
        lines.push_back(va_at(k, g, set, 0));
      end
    end
    warm_lines(lines);
    cycles(50);

    // Pattern 1: lp0, lp1 and sp on consecutive words of one line. The word
    // moves by three every 20 cycles, so a load never reads a word stored in
    // the last 60 cycles and never waits for a store's check.
    for (int phase = 0; phase < 30; phase++) begin
      int w;
      w = (3 * phase) % 8;
      for (int c = 0; c < 20; c++) begin
        aligned_access(va_at(0, 0, set, 8 * w), va, size);
        push_load(0, va, size, rng.chance(50));
        aligned_access(va_at(0, 0, set, 8 * ((w + 1) % 8)), va, size);
        push_load(1, va, size, rng.chance(50));
        push_store(va_at(0, 0, set, 8 * ((w + 2) % 8)), 2'd3, random_word());
      end
    end

    // Pattern 2: the eight lines of one set, loads on pages 1 and 2, stores
    // on pages 0 and 3, all pipes in the same page group in a cycle. No load
    // reads a word stored by pattern 1.
    for (int c = 0; c < 600; c++) begin
      int g;
      g = c % 2;
      aligned_access(va_at(1, g, set, 8 * ((c / 2) % 8)), va, size);
      push_load(0, va, size, rng.chance(50));
      aligned_access(va_at(2, g, set, 8 * ((c / 2 + 4) % 8)), va, size);
      push_load(1, va, size, rng.chance(50));
      push_store(va_at(3 * ((c / 2) % 2), g, set, 8 * ((c / 4) % 8)), 2'd3, random_word());
    end

    exact_latency = 1'b1;
    measure(1'b1, 1'b1, 1'b1, window, loads, stores);
    wait_until_quiet(5000);
    exact_latency = 1'b0;

    rate = real'(loads + stores) / real'(window);
    $display("workload window: %0d cycles, %0d loads, %0d stores, %0d L2 requests, lp stalls %0d/%0d, sp stalls %0d",
             window, loads, stores, window_requests, lp_stalled[0], lp_stalled[1], sp_stalled);
    if (window < 1000) begin
      fail($sformatf("workload window of %0d cycles is shorter than 1000", window));
    end
    if (window_requests != 0) begin
      note($sformatf("%0d misses inside the measured window", window_requests));
    end
    $display("FIGURE hit_accesses_per_cycle %0.3f", rate);
    $display("FIGURE load_hit_latency_cycles %0d", measured_latency_max);
    if (latency_misses != 0) begin
      fail($sformatf("%s (%0d such loads, %0d L2 requests in the window)", latency_message, latency_misses,
                     window_requests));
    end
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // random
  // --------------------------------------------------------------------------

  task automatic run_random();
    start_run();
    model.poisoned[pa_of(va_at(3, 1, 22, 0)) >> 6] = 1'b1;
    model.poisoned[pa_of(va_at(6, 0, 41, 0)) >> 6] = 1'b1;
    model.poisoned[meta_line(va_at(5, 1, 3, 0), BASE_A)] = 1'b1;
    link.fill_delay_max = 40;
    random_traffic(2500, 70, 60, 15, 4, 3);
    link.request_ready_percent = 40;
    link.wb_credit_delay_max   = 40;
    link.fill_credit_delay     = 10;
    random_traffic(1500, 80, 70, 20, 4, 5);
    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Runs in further files
  // --------------------------------------------------------------------------

  `include "vallenar_lsu_tb_runs.svh"
  `include "vallenar_lsu_tb_refetch.svh"
  `include "vallenar_lsu_tb_ports.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    test_name = "workload";
    seed      = 1;
    period_ns = 0.8333;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    rng         = new(longint'(seed) * 7919 + 17);
    link_random = new(longint'(seed) * 104729 + 3);
    model       = new();
    link        = new(model, link_random);

    cycle                = 0;
    ring_cycle           = 0;
    cycle_limit          = 400000;
    finished             = 1'b0;
    reset_seen           = 1'b0;
    pipes_paused         = 1'b0;
    sequence_count       = 0;
    change_pending       = 1'b0;
    change_windows       = 0;
    binv_taken_in_change = 0;
    binv_low_allowance   = 1;
    binv_low_unexplained = 1'b0;
    binv_low_for_request = 1'b0;
    binv_configured      = 1'b0;
    exact_latency        = 1'b0;
    latency_misses       = 0;
    latency_message      = "";
    request_waiting      = 1'b0;
    request_waiting_id   = '0;
    request_waiting_addr = '0;
    core_release_time    = 0;
    ring_release_time    = 0;
    ready_seen           = '{1'b0, 1'b0, 1'b0};
    ready_seen_time      = '{0.0, 0.0, 0.0};
    core_reset_edges     = 0;
    core_release_edges   = 0;
    core_in_reset        = 1'b0;
    ring_reset_edges     = 0;
    counters_tracked     = 1'b1;
    loads_accepted       = 0;
    stores_accepted      = 0;
    loads_returned       = 0;
    lp_stalled           = '{0, 0};
    sp_stalled           = 0;
    measuring            = 1'b0;
    measured_loads       = 0;
    measured_stores      = 0;
    measured_latency_max = 0;
    latency_max          = 0;
    window_requests      = 0;
    order_check          = 1'b0;
    line_pass_limit      = LINE_PASS_BOUND;
    passed_max           = 0;
    bus_errors_excused   = 0;
    ring_request         = 1'b0;
    ring_sent            = 1'b0;
    ring_done            = 1'b0;
    ring_dropped         = 1'b0;
    ring_expect_drop     = 1'b0;
    traffic_hold         = 1'b0;
    clear_pipes();

    rst_n          = 1'b0;
    ring_rst_n     = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    lp_req_valid   = '{1'b0, 1'b0};
    lp_req_id      = '{8'd0, 8'd0};
    lp_req_va      = '{48'd0, 48'd0};
    lp_req_pa      = '{40'd0, 40'd0};
    lp_req_size    = '{2'd0, 2'd0};
    lp_req_signed  = '{1'b0, 1'b0};
    sp_req_valid   = 1'b0;
    sp_req_op      = '0;
    sp_req_id      = '0;
    sp_req_va      = '0;
    sp_req_pa      = '0;
    sp_req_size    = '0;
    sp_req_data    = '0;
    l2_req_ready   = 1'b0;
    l2_binv_valid  = 1'b0;
    l2_binv_addr   = '0;
    l2_fill_valid  = 1'b0;
    l2_fill_id     = '0;
    l2_fill_beat   = 1'b0;
    l2_fill_error  = 1'b0;
    l2_fill_data   = '0;
    l2_wb_credit   = 1'b0;
    ring_in_valid  = 1'b0;
    ring_in_write  = 1'b0;
    ring_in_addr   = '0;
    ring_in_data   = '0;

    $display("bench: test %s seed %0d clk %0.4f ns", test_name, seed, period_ns);

    // Power-up: both resets at the minimum length from the start state.
    #(real'(RESET_MIN_NS));
    fork
      rst_n = 1'b1;
      begin
        #(1.379);
        ring_rst_n = 1'b1;
      end
    join

    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "resets":       run_resets();
      "reset_cross":  run_reset_cross();
      "credits_zero": run_credits_zero();
      "full_queues":  run_full_queues();
      "faults":       run_faults_and_refetch();
      "ring_traffic": run_ring_traffic();
      "conflicts":    run_conflicts();
      "miss_order":   run_miss_order();
      "binv":         run_binv();
      "commit":       run_commit();
      "refetch_victim":    run_refetch_victim();
      "refetch_binv":      run_refetch_binv();
      "refetch_shadow":    run_refetch_shadow();
      "refetch_retry_all": run_refetch_retry_all();
      "refetch_reset":     run_refetch_reset();
      "meta_alias":        run_meta_alias();
      "binv_request":      run_binv_request();
      "binv_victim_wait":  run_binv_victim_wait();
      "binv_load_edge":    run_binv_load_edge();
      "request_bound":     run_request_bound();
      "alias_drop":        run_alias_drop();
      "bank_fairness":     run_bank_fairness();
      "quiesce_drain":     run_quiesce_drain();
      "younger_hold":      run_younger_hold();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
