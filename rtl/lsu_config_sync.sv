// ============================================================================
// lsu_config_sync.sv  --  ring configuration and fault counter crossing
// ============================================================================
module lsu_config_sync #(
  parameter int COUNTER_WIDTH  = 32,
  parameter int INCREMENT_BITS = 1
) (
  // Core clock side
  input  logic                           clk,
  input  logic                           clk_core_reset,
  input  logic                           clk_ring_reset,
  output logic                           cfg_ready,
  output logic                           cfg_check_enable,
  output logic [39:12]                   cfg_shadow_base,
  output logic [15:0]                    cfg_asid,
  output logic                           cfg_change_request,
  output logic                           cfg_change_invalidate_meta,
  output logic                           cfg_change_invalidate_data,
  input  logic                           cfg_change_apply,
  input  logic [4:0][INCREMENT_BITS-1:0] fault_count_inc,

  // Ring clock side
  input  logic                           ring_clk,
  input  logic                           ring_clk_core_reset,
  input  logic                           ring_clk_ring_reset,
  input  logic                           staged_check_enable,
  input  logic [39:12]                   staged_shadow_base,
  input  logic [15:0]                    staged_asid,
  input  logic                           commit_request,
  input  logic                           flush_request,
  input  logic                           flush_data,
  input  logic [4:0]                     fault_clear,
  output logic                           active_check_enable,
  output logic [39:12]                   active_shadow_base,
  output logic [15:0]                    active_asid,
  output logic                           configured,
  output logic                           commit_busy,
  output logic                           flush_busy,
  output logic [4:0][31:0]               fault_count
);

  logic clk_reset;
  logic ring_clk_reset;
  logic apply_toggle;
  logic snapshot_acknowledge;

  // Either reset clears both halves of every handshake below.
  assign clk_reset      = clk_core_reset | clk_ring_reset;
  assign ring_clk_reset = ring_clk_core_reset | ring_clk_ring_reset;

  // ==========================================================================
  // Configuration: ring_clk to clk
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Ring side: pending work
  // --------------------------------------------------------------------------
  logic         send_toggle;
  logic         send_acknowledged;
  logic         send_busy;
  logic         send_in_flight;
  logic         send_done;
  logic         send_start;
  logic         reset_pending;
  logic         commit_pending;
  logic         flush_pending;
  logic         flush_data_pending;
  logic         sent_reset;
  logic         sent_commit;
  logic         sent_flush;
  logic         send_check_enable;
  logic [39:12] send_shadow_base;
  logic [15:0]  send_asid;
  logic         send_flush;
  logic         send_flush_data;
  logic         change_idle;
  logic         commit_accept;
  logic         flush_accept;

  // A commit or flush written before the first copy has landed, or while
  // another is busy, is ignored, so staged writes after it wait for the next.
  assign change_idle   = configured & ~commit_busy & ~flush_busy;
  assign commit_accept = commit_request & change_idle;
  assign flush_accept  = flush_request & change_idle;

  assign send_busy   = send_toggle ^ send_acknowledged;
  assign send_done   = send_in_flight & ~send_busy;
  assign send_start  = ~send_busy & (reset_pending | commit_pending | flush_pending);

  // A reset makes the first transfer a copy of the staged values, so it
  // also stands for any commit or flush that the reset cut short.
  always_ff @(posedge ring_clk) begin
    if (ring_clk_reset) begin
      reset_pending      <= 1'b1;
      commit_pending     <= 1'b0;
      flush_pending      <= 1'b0;
      flush_data_pending <= 1'b0;
    end else if (send_start) begin
      reset_pending      <= 1'b0;
      commit_pending     <= commit_accept;
      flush_pending      <= flush_accept;
      flush_data_pending <= flush_accept & flush_data;
    end else begin
      commit_pending     <= commit_pending | commit_accept;
      flush_pending      <= flush_pending | flush_accept;
      flush_data_pending <= flush_data_pending | (flush_accept & flush_data);
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: transfer
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_clk_reset) begin
      send_toggle       <= 1'b0;
      send_in_flight    <= 1'b0;
      sent_reset        <= 1'b0;
      sent_commit       <= 1'b0;
      sent_flush        <= 1'b0;
      send_check_enable <= 1'b1;
      send_shadow_base  <= '0;
      send_asid         <= '0;
      send_flush        <= 1'b0;
      send_flush_data   <= 1'b0;
    end else if (send_start) begin
      send_toggle       <= ~send_toggle;
      send_in_flight    <= 1'b1;
      sent_reset        <= reset_pending;
      sent_commit       <= commit_pending;
      sent_flush        <= flush_pending;
      send_check_enable <= staged_check_enable;
      send_shadow_base  <= staged_shadow_base;
      send_asid         <= staged_asid;
      send_flush        <= flush_pending;
      send_flush_data   <= flush_data_pending;
    end else if (send_done) begin
      send_in_flight    <= 1'b0;
    end
  end

  lsu_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_clk_reset),
    .data_in  (apply_toggle),
    .data_out (send_acknowledged)
  );

  // --------------------------------------------------------------------------
  // Ring side: active copy and status
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_clk_ring_reset) begin
      active_check_enable <= 1'b1;
      active_shadow_base  <= '0;
      active_asid         <= '0;
    end else if (send_done) begin
      active_check_enable <= send_check_enable;
      active_shadow_base  <= send_shadow_base;
      active_asid         <= send_asid;
    end
  end

  assign configured  = ~reset_pending & ~(send_in_flight & sent_reset);
  assign commit_busy = commit_pending | (send_in_flight & sent_commit);
  assign flush_busy  = flush_pending | (send_in_flight & sent_flush);

  // --------------------------------------------------------------------------
  // Core side: receive
  // --------------------------------------------------------------------------
  logic         request_arrived;
  logic         request_seen;
  logic         request_capture;
  logic         change_pending;
  logic         change_apply;
  logic         after_ring_reset;
  logic         held_check_enable;
  logic [39:12] held_shadow_base;
  logic [15:0]  held_asid;
  logic         held_flush;
  logic         held_flush_data;

  lsu_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .reset    (clk_reset),
    .data_in  (send_toggle),
    .data_out (request_arrived)
  );

  assign request_capture = request_arrived ^ request_seen;
  assign change_apply    = cfg_change_apply & change_pending & ~clk_reset;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      request_seen      <= 1'b0;
      change_pending    <= 1'b0;
      apply_toggle      <= 1'b0;
      held_check_enable <= 1'b1;
      held_shadow_base  <= '0;
      held_asid         <= '0;
      held_flush        <= 1'b0;
      held_flush_data   <= 1'b0;
    end else begin
      request_seen <= request_arrived;
      if (request_capture) begin
        change_pending    <= 1'b1;
        held_check_enable <= send_check_enable;
        held_shadow_base  <= send_shadow_base;
        held_asid         <= send_asid;
        held_flush        <= send_flush;
        held_flush_data   <= send_flush_data;
      end else if (change_apply) begin
        change_pending    <= 1'b0;
        apply_toggle      <= ~apply_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side: active configuration
  // --------------------------------------------------------------------------
  // The active values survive a ring reset alone, because the sequencer still
  // needs the old base to write back dirty metadata lines before the apply.
  always_ff @(posedge clk) begin
    if (clk_core_reset) begin
      cfg_check_enable <= 1'b1;
      cfg_shadow_base  <= '0;
      cfg_asid         <= '0;
    end else if (change_apply) begin
      cfg_check_enable <= held_check_enable;
      cfg_shadow_base  <= held_shadow_base;
      cfg_asid         <= held_asid;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      cfg_ready <= 1'b0;
    end else if (change_apply) begin
      cfg_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_ring_reset) begin
      after_ring_reset <= 1'b1;
    end else if (clk_core_reset | change_apply) begin
      after_ring_reset <= 1'b0;
    end
  end

  assign cfg_change_request         = change_pending;
  assign cfg_change_invalidate_meta = change_pending & (held_flush | after_ring_reset);
  assign cfg_change_invalidate_data = change_pending & held_flush_data;

  // ==========================================================================
  // Fault counters: counted in clk, mirrored to ring_clk
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Core side: counters and snapshot
  // --------------------------------------------------------------------------
  logic                          snapshot_toggle;
  logic                          snapshot_acknowledged;
  logic                          snapshot_start;
  logic                          clearing;
  logic [4:0]                    clear_taken;
  logic [4:0][COUNTER_WIDTH-1:0] count;
  logic [4:0][COUNTER_WIDTH-1:0] count_next;
  logic [4:0][COUNTER_WIDTH-1:0] snapshot;
  logic [4:0]                    clear_sent;

  lsu_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_snapshot_acknowledge_sync (
    .clk      (clk),
    .reset    (clk_reset),
    .data_in  (snapshot_acknowledge),
    .data_out (snapshot_acknowledged)
  );

  // Once the ring has taken a snapshot, its clear mask is captured in one
  // cycle and applied in the next, together with the following snapshot.
  assign snapshot_start = (snapshot_toggle == snapshot_acknowledged) & ~clearing;

  // Counter steps
  logic [4:0][INCREMENT_BITS:0]                 low_sum;
  logic [4:0][COUNTER_WIDTH-INCREMENT_BITS-1:0] high_step;
  logic [4:0]                                   high_full;

  // A cycle can bring several counts. They are added to the low bits alone,
  // and the high bits take a step precomputed from the register on the
  // carry, so the path from the increment stays short. An event in the cycle
  // that applies a clear still counts.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      low_sum[i]   = {1'b0, count[i][INCREMENT_BITS-1:0]} + {1'b0, fault_count_inc[i]};
      high_step[i] = count[i][COUNTER_WIDTH-1:INCREMENT_BITS] + 1'b1;
      high_full[i] = &count[i][COUNTER_WIDTH-1:INCREMENT_BITS];
      if (clearing & clear_taken[i]) begin
        count_next[i] = COUNTER_WIDTH'(fault_count_inc[i]);
      end else if (!low_sum[i][INCREMENT_BITS]) begin
        count_next[i] = {count[i][COUNTER_WIDTH-1:INCREMENT_BITS], low_sum[i][INCREMENT_BITS-1:0]};
      end else if (!high_full[i]) begin
        count_next[i] = {high_step[i], low_sum[i][INCREMENT_BITS-1:0]};
      end else begin
        count_next[i] = '1;
      end
    end
  end

  // A ring reset alone restarts the handshake but keeps the counts.
  always_ff @(posedge clk) begin
    if (clk_core_reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      snapshot        <= '0;
      snapshot_toggle <= 1'b0;
      clearing        <= 1'b0;
      clear_taken     <= '0;
    end else begin
      clearing <= snapshot_start;
      if (snapshot_start) begin
        clear_taken <= clear_sent;
      end
      if (clearing) begin
        snapshot        <= count_next;
        snapshot_toggle <= ~snapshot_toggle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: mirror and clears
  // --------------------------------------------------------------------------
  logic       snapshot_arrived;
  logic       snapshot_take;
  logic [4:0] clear_pending;

  lsu_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_snapshot_sync (
    .clk      (ring_clk),
    .reset    (ring_clk_reset),
    .data_in  (snapshot_toggle),
    .data_out (snapshot_arrived)
  );

  assign snapshot_take = snapshot_arrived ^ snapshot_acknowledge;

  // A snapshot taken before a clear reached the core must not overwrite the
  // cleared mirror, so counters with a clear still pending keep zero.
  always_ff @(posedge ring_clk) begin
    if (ring_clk_reset) begin
      snapshot_acknowledge <= 1'b0;
      clear_pending        <= '0;
      clear_sent           <= '0;
      fault_count          <= '0;
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (fault_clear[i] | (snapshot_take & clear_pending[i])) begin
          fault_count[i] <= '0;
        end else if (snapshot_take) begin
          fault_count[i] <= 32'(snapshot[i]);
        end
      end
      if (snapshot_take) begin
        snapshot_acknowledge <= ~snapshot_acknowledge;
        clear_sent           <= clear_pending;
        clear_pending        <= fault_clear;
      end else begin
        clear_pending        <= clear_pending | fault_clear;
      end
    end
  end

endmodule
