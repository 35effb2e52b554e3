// ============================================================================
// lsu_quiesce.sv  --  pipe readiness and configuration commit sequence
// ============================================================================
module lsu_quiesce (
  input  logic              clk,
  input  logic              reset,

  // Configuration handshake
  input  logic              cfg_ready,
  input  logic              cfg_change_request,
  input  logic              cfg_change_invalidate_meta,
  input  logic              cfg_change_invalidate_data,
  output logic              cfg_change_apply,

  // Activity
  input  logic              pipes_busy,
  input  logic              sq_empty,
  input  logic              mb_idle,
  input  logic [1:0][5:0]   load_first_pass,
  input  logic [4:0]        slot_free,
  input  logic              sq_alloc_ready,

  // Pipe acceptance
  output logic              load_accept_enable,
  output logic              store_accept_enable,

  // Flush and back-invalidates
  output logic              flush_request,
  output logic              flush_invalidate_meta,
  output logic              flush_data,
  input  logic              flush_done,
  output logic              binv_enable
);

  // ==========================================================================
  // Commit sequence
  // ==========================================================================
  typedef enum logic [2:0] {
    QUIESCE_RUN,
    QUIESCE_DRAIN,
    QUIESCE_FLUSH,
    QUIESCE_PREPARE,
    QUIESCE_APPLY
  } quiesce_state_t;

  quiesce_state_t state;
  logic           quiet;

  assign quiet = ~pipes_busy & sq_empty & mb_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= QUIESCE_RUN;
    end else begin
      case (state)
        QUIESCE_RUN: begin
          if (cfg_change_request) begin
            state <= QUIESCE_DRAIN;
          end
        end
        QUIESCE_DRAIN: begin
          if (!cfg_change_request) begin
            state <= QUIESCE_RUN;
          end else if (quiet) begin
            state <= QUIESCE_FLUSH;
          end
        end
        QUIESCE_FLUSH: begin
          if (flush_done) begin
            state <= cfg_change_request ? QUIESCE_PREPARE : QUIESCE_RUN;
          end
        end
        QUIESCE_PREPARE: begin
          state <= QUIESCE_APPLY;
        end
        default: begin
          state <= QUIESCE_RUN;
        end
      endcase
    end
  end

  assign flush_request         = state == QUIESCE_FLUSH;
  assign flush_invalidate_meta = cfg_change_invalidate_meta;
  assign flush_data            = cfg_change_invalidate_data;
  assign cfg_change_apply      = state == QUIESCE_APPLY;

  // Back-invalidates are served from the first apply after the core reset
  // on, also while a ring reset has taken the configuration away. Their
  // ready is registered in the miss buffers, so it is lowered one cycle
  // ahead to be 0 in the apply cycle.
  logic configured;

  always_ff @(posedge clk) begin
    if (reset) begin
      configured <= 1'b0;
    end else if (cfg_change_apply) begin
      configured <= 1'b1;
    end
  end

  assign binv_enable = configured & (state != QUIESCE_PREPARE);

  // ==========================================================================
  // Pipe acceptance
  // ==========================================================================
  // Both load pipes may accept in this cycle and the next before a lowered
  // ready takes effect, hence four slots beyond the loads in flight.
  logic [3:0] loads_in_flight;
  logic       slots_cover;
  logic       running;

  always_comb begin
    loads_in_flight = '0;
    for (int pipe = 0; pipe < 2; pipe++) begin
      for (int stage = 0; stage < 6; stage++) begin
        loads_in_flight = loads_in_flight + 4'(load_first_pass[pipe][stage]);
      end
    end
  end

  assign slots_cover         = {1'b0, slot_free} >= ({2'b00, loads_in_flight} + 6'd4);
  assign running             = cfg_ready & ~cfg_change_request & (state == QUIESCE_RUN);
  assign load_accept_enable  = running & slots_cover;
  assign store_accept_enable = running & sq_alloc_ready;

endmodule
