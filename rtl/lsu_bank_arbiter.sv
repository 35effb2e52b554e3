// ============================================================================
// lsu_bank_arbiter.sv  --  per-macro bank grants and tag maintenance window
// ============================================================================
module lsu_bank_arbiter
  import lsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Pipe requests, cycle 1 (0 lp0, 1 lp1, 2 sp)
  input  logic [2:0]                       pipe_data_request,
  input  logic [2:0][2:0]                  pipe_data_bank,
  input  logic [2:0][5:0]                  pipe_data_row,
  input  logic [2:0]                       pipe_meta_request,
  input  logic [2:0][2:0]                  pipe_meta_bank,
  input  logic [2:0][5:0]                  pipe_meta_row,
  output logic [2:0]                       pipe_granted,

  // Store drain
  input  logic                             drain_valid,
  input  logic                             drain_meta,
  input  logic [2:0]                       drain_bank,
  input  logic [5:0]                       drain_row,
  input  logic                             drain_high,
  output logic                             drain_grant,

  // Miss buffer bank port
  input  logic                             mb_valid,
  input  logic                             mb_meta,
  input  logic                             mb_write,
  input  logic [BANKS-1:0]                 mb_mask,
  input  logic [5:0]                       mb_row,
  input  logic                             mb_high,
  output logic                             mb_grant,

  // Commands issued last cycle, as registered by the request crossbar
  input  logic [DATA_MACROS-1:0]           issued_data_enable,
  input  logic [DATA_MACROS-1:0]           issued_data_write,
  input  logic [DATA_MACROS-1:0][5:0]      issued_data_row,
  input  logic [BANKS-1:0]                 issued_meta_enable,
  input  logic [BANKS-1:0]                 issued_meta_write,
  input  logic [BANKS-1:0][5:0]            issued_meta_row,

  // Macro commands, cycle 1
  output logic [DATA_MACROS-1:0]           data_enable,
  output logic [DATA_MACROS-1:0]           data_write,
  output logic [DATA_MACROS-1:0]           data_from_mb,
  output logic [DATA_MACROS-1:0][5:0]      data_row,
  output logic [BANKS-1:0]                 meta_enable,
  output logic [BANKS-1:0]                 meta_write,
  output logic [BANKS-1:0]                 meta_from_mb,
  output logic [BANKS-1:0][5:0]            meta_row,
  output logic [BANKS-1:0]                 data_read_lp0,
  output logic [BANKS-1:0]                 data_read_lp1,
  output logic [BANKS-1:0]                 data_read_mb,
  output logic [BANKS-1:0]                 meta_read_lp0,
  output logic [BANKS-1:0]                 meta_read_lp1,
  output logic [BANKS-1:0]                 meta_read_sp,
  output logic [BANKS-1:0]                 meta_read_mb,

  // Tag maintenance window
  input  logic                             tag_request,
  input  logic                             tag_request_write,
  output logic                             tag_hold,
  output logic                             tag_read,
  output logic                             tag_write,
  output logic                             tag_done
);

  // ==========================================================================
  // Drain age
  // ==========================================================================
  logic [4:0] drain_age;
  logic       drain_urgent;

  assign drain_urgent = drain_age >= 5'(DRAIN_AGE);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_age <= '0;
    end else if (!drain_valid || drain_grant) begin
      drain_age <= '0;
    end else if (!drain_urgent) begin
      drain_age <= drain_age + 5'd1;
    end
  end

  // ==========================================================================
  // Pipe ages
  // ==========================================================================
  // A lost load or store check returns as a replay at a fixed spacing, which
  // a stream on another pipe can meet every time. A loss therefore starts a
  // run that lasts while each further loss follows within PIPE_AGE cycles,
  // and PIPE_AGE cycles after the run's first loss the pipe turns urgent and
  // goes ahead of pipes that are not. The run belongs to the pipe, so its
  // other requests winning in between do not end it. Grants are registered
  // before they are counted, to keep the count off the grant path, so the
  // age starts at 2 when the first loss is seen.
  logic [2:0]      granted_last;
  logic [2:0]      requested_last;
  logic [2:0]      pipe_lost;
  logic [2:0]      pipe_aging;
  logic [2:0]      pipe_urgent;
  logic [2:0][4:0] pipe_age;
  logic [2:0][4:0] pipe_gap;
  logic [2:0]      run_end;

  // No reset, so that the grant reaches its copy through no gate. The pipes
  // request nothing in reset, and the run state is reset on its own.
  always_ff @(posedge clk) begin
    granted_last   <= pipe_granted;
    requested_last <= pipe_data_request | pipe_meta_request;
  end

  always_comb begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      pipe_lost[pipe] = requested_last[pipe] & ~granted_last[pipe];
      run_end[pipe]   = pipe_aging[pipe] & ~pipe_lost[pipe] & (pipe_gap[pipe] == 5'(PIPE_AGE - 1));
    end
  end

  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      if (reset || run_end[pipe]) begin
        pipe_aging[pipe]  <= 1'b0;
        pipe_urgent[pipe] <= 1'b0;
        pipe_age[pipe]    <= '0;
        pipe_gap[pipe]    <= '0;
      end else if (!pipe_aging[pipe]) begin
        if (pipe_lost[pipe]) begin
          pipe_aging[pipe] <= 1'b1;
          pipe_age[pipe]   <= 5'd2;
          pipe_gap[pipe]   <= '0;
        end
      end else begin
        pipe_urgent[pipe] <= pipe_urgent[pipe] | (pipe_age[pipe] == 5'(PIPE_AGE - 1));
        pipe_age[pipe]    <= pipe_urgent[pipe] ? pipe_age[pipe] : pipe_age[pipe] + 5'd1;
        pipe_gap[pipe]    <= pipe_lost[pipe] ? 5'd0 : pipe_gap[pipe] + 5'd1;
      end
    end
  end

  // Order among the pipes: urgent pipes first, then lp0, lp1, store pipe.
  // pipe_ahead[q][p] is high when pipe q goes before pipe p.
  logic [2:0][2:0] pipe_ahead;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int p = 0; p < 3; p++) begin
        if (q == p) begin
          pipe_ahead[q][p] = 1'b0;
        end else if (q < p) begin
          pipe_ahead[q][p] = pipe_urgent[q] | ~pipe_urgent[p];
        end else begin
          pipe_ahead[q][p] = pipe_urgent[q] & ~pipe_urgent[p];
        end
      end
    end
  end

  // ==========================================================================
  // Macros in the write half of a read-modify-write
  // ==========================================================================
  // A macro returns the old row in its write cycle, so pipe loads of that
  // same row still read it. Their words are older than the write, and the
  // store queue keeps forwarding the drained bytes until the write is done.
  // Drains and the miss buffers never share a write cycle.
  // Each macro compares every pipe's row with its own, rather than each
  // pipe selecting the row of its bank first, which would follow the bank
  // decode.
  logic [DATA_MACROS-1:0]      data_busy;
  logic [BANKS-1:0]            meta_busy;
  logic [DATA_MACROS-1:0][2:0] data_busy_row;
  logic [BANKS-1:0][2:0]       meta_busy_row;

  assign data_busy = issued_data_enable & issued_data_write;
  assign meta_busy = issued_meta_enable & issued_meta_write;

  always_comb begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      for (int macro = 0; macro < DATA_MACROS; macro++) begin
        data_busy_row[macro][pipe] = pipe_data_row[pipe] == issued_data_row[macro];
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        meta_busy_row[bank][pipe] = pipe_meta_row[pipe] == issued_meta_row[bank];
      end
    end
  end

  // ==========================================================================
  // Miss buffer port
  // ==========================================================================
  // The miss buffers take all of their macros or none, ahead of pipes and
  // drain, and wait only for a macro that is writing. Their macros are kept
  // from the others even in a cycle when that wait holds them back, so that
  // the pipes' grants do not follow the miss buffers' own grant.
  logic [DATA_MACROS-1:0] mb_data_wants;
  logic [BANKS-1:0]       mb_meta_wants;

  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      mb_data_wants[macro] = mb_valid & ~mb_meta & mb_mask[macro / 2] & (mb_high == 1'(macro % 2));
    end
  end

  assign mb_meta_wants = {BANKS{mb_valid & mb_meta}} & mb_mask;
  assign mb_grant      = mb_valid & ~|(mb_data_wants & data_busy) & ~|(mb_meta_wants & meta_busy);

  // ==========================================================================
  // Rows that can share a read
  // ==========================================================================
  // Rows are compared pairwise once, so that each macro only picks among
  // ready-made equalities.
  logic data_row_01;
  logic data_row_02;
  logic data_row_12;
  logic meta_row_01;
  logic meta_row_02;
  logic meta_row_12;
  logic [2:0] data_row_drain;
  logic [2:0] meta_row_drain;

  assign data_row_01 = pipe_data_row[0] == pipe_data_row[1];
  assign data_row_02 = pipe_data_row[0] == pipe_data_row[2];
  assign data_row_12 = pipe_data_row[1] == pipe_data_row[2];
  assign meta_row_01 = pipe_meta_row[0] == pipe_meta_row[1];
  assign meta_row_02 = pipe_meta_row[0] == pipe_meta_row[2];
  assign meta_row_12 = pipe_meta_row[1] == pipe_meta_row[2];

  always_comb begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      data_row_drain[pipe] = pipe_data_row[pipe] == drain_row;
      meta_row_drain[pipe] = pipe_meta_row[pipe] == drain_row;
    end
  end

  // ==========================================================================
  // Data macros
  // ==========================================================================
  // A macro that is writing, or that the miss buffers take, serves nobody
  // else. Otherwise an aged drain picks the row, or else the first pipe in
  // the pipe order, and every requester of the same row shares the read.
  logic [DATA_MACROS-1:0][2:0] data_pipe_wants;
  logic [DATA_MACROS-1:0][2:0] data_pipe_first;
  logic [DATA_MACROS-1:0][2:0] data_pipe_won;
  logic [DATA_MACROS-1:0]      data_drain_wants;
  logic [DATA_MACROS-1:0]      data_drain_won;
  logic [DATA_MACROS-1:0]      data_blocked;
  logic [DATA_MACROS-1:0]      data_urgent;

  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        data_pipe_wants[macro][pipe] = pipe_data_request[pipe] & (pipe_data_bank[pipe] == 3'(macro / 2));
      end
      data_drain_wants[macro] = drain_valid & ~drain_meta & (drain_bank == 3'(macro / 2)) & (drain_high == 1'(macro % 2));
      data_blocked[macro]     = data_busy[macro] | mb_data_wants[macro];
      data_urgent[macro]      = drain_urgent & data_drain_wants[macro];
    end
  end

  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        data_pipe_first[macro][pipe] = data_pipe_wants[macro][pipe]
                                     & ~((pipe_ahead[0][pipe] & data_pipe_wants[macro][0])
                                         | (pipe_ahead[1][pipe] & data_pipe_wants[macro][1])
                                         | (pipe_ahead[2][pipe] & data_pipe_wants[macro][2]));
      end
    end
  end

  logic [DATA_MACROS-1:0][2:0] data_pipe_shares;

  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        data_pipe_shares[macro][pipe] = data_pipe_wants[macro][pipe] & data_busy[macro] & data_busy_row[macro][pipe];
      end
    end
  end

  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      data_pipe_won[macro][0] = data_pipe_shares[macro][0]
                              | (data_pipe_wants[macro][0] & ~data_blocked[macro]
                                 & (data_urgent[macro] ? data_row_drain[0]
                                    : (data_pipe_first[macro][0]
                                       | (data_pipe_first[macro][1] & data_row_01)
                                       | (data_pipe_first[macro][2] & data_row_02))));
      data_pipe_won[macro][1] = data_pipe_shares[macro][1]
                              | (data_pipe_wants[macro][1] & ~data_blocked[macro]
                                 & (data_urgent[macro] ? data_row_drain[1]
                                    : ((data_pipe_first[macro][0] & data_row_01)
                                       | data_pipe_first[macro][1]
                                       | (data_pipe_first[macro][2] & data_row_12))));
      data_pipe_won[macro][2] = data_pipe_shares[macro][2]
                              | (data_pipe_wants[macro][2] & ~data_blocked[macro]
                                 & (data_urgent[macro] ? data_row_drain[2]
                                    : ((data_pipe_first[macro][0] & data_row_02)
                                       | (data_pipe_first[macro][1] & data_row_12)
                                       | data_pipe_first[macro][2])));
      data_drain_won[macro]   = data_drain_wants[macro] & ~data_blocked[macro]
                              & (data_urgent[macro] | ~|data_pipe_wants[macro]
                                 | |(data_pipe_first[macro] & data_row_drain));
    end
  end

  // The write payload follows the miss buffers whenever they want the
  // macro; it is used only if they are granted.
  always_comb begin
    for (int macro = 0; macro < DATA_MACROS; macro++) begin
      data_from_mb[macro] = mb_data_wants[macro];
      data_enable[macro]  = (mb_grant & mb_data_wants[macro]) | |data_pipe_shares[macro]
                          | (~data_blocked[macro] & (|data_pipe_wants[macro] | data_drain_wants[macro]));
      data_write[macro]   = mb_data_wants[macro] ? (mb_grant & mb_write) : data_drain_won[macro];
      if (data_busy[macro]) begin
        data_row[macro] = issued_data_row[macro];
      end else if (mb_data_wants[macro]) begin
        data_row[macro] = mb_row;
      end else if (data_urgent[macro]) begin
        data_row[macro] = drain_row;
      end else if (|data_pipe_wants[macro]) begin
        data_row[macro] = ({6{data_pipe_first[macro][0]}} & pipe_data_row[0])
                        | ({6{data_pipe_first[macro][1]}} & pipe_data_row[1])
                        | ({6{data_pipe_first[macro][2]}} & pipe_data_row[2]);
      end else begin
        data_row[macro] = drain_row;
      end
    end
  end

  // ==========================================================================
  // Metadata macros
  // ==========================================================================
  logic [BANKS-1:0][2:0] meta_pipe_wants;
  logic [BANKS-1:0][2:0] meta_pipe_first;
  logic [BANKS-1:0][2:0] meta_pipe_won;
  logic [BANKS-1:0]      meta_drain_wants;
  logic [BANKS-1:0]      meta_drain_won;
  logic [BANKS-1:0]      meta_blocked;
  logic [BANKS-1:0]      meta_urgent;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        meta_pipe_wants[bank][pipe] = pipe_meta_request[pipe] & (pipe_meta_bank[pipe] == 3'(bank));
      end
      meta_drain_wants[bank] = drain_valid & drain_meta & (drain_bank == 3'(bank));
      meta_blocked[bank]     = meta_busy[bank] | mb_meta_wants[bank];
      meta_urgent[bank]      = drain_urgent & meta_drain_wants[bank];
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        meta_pipe_first[bank][pipe] = meta_pipe_wants[bank][pipe]
                                    & ~((pipe_ahead[0][pipe] & meta_pipe_wants[bank][0])
                                        | (pipe_ahead[1][pipe] & meta_pipe_wants[bank][1])
                                        | (pipe_ahead[2][pipe] & meta_pipe_wants[bank][2]));
      end
    end
  end

  logic [BANKS-1:0][2:0] meta_pipe_shares;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int pipe = 0; pipe < 3; pipe++) begin
        meta_pipe_shares[bank][pipe] = meta_pipe_wants[bank][pipe] & meta_busy[bank] & meta_busy_row[bank][pipe];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      meta_pipe_won[bank][0] = meta_pipe_shares[bank][0]
                             | (meta_pipe_wants[bank][0] & ~meta_blocked[bank]
                                & (meta_urgent[bank] ? meta_row_drain[0]
                                   : (meta_pipe_first[bank][0]
                                      | (meta_pipe_first[bank][1] & meta_row_01)
                                      | (meta_pipe_first[bank][2] & meta_row_02))));
      meta_pipe_won[bank][1] = meta_pipe_shares[bank][1]
                             | (meta_pipe_wants[bank][1] & ~meta_blocked[bank]
                                & (meta_urgent[bank] ? meta_row_drain[1]
                                   : ((meta_pipe_first[bank][0] & meta_row_01)
                                      | meta_pipe_first[bank][1]
                                      | (meta_pipe_first[bank][2] & meta_row_12))));
      meta_pipe_won[bank][2] = meta_pipe_shares[bank][2]
                             | (meta_pipe_wants[bank][2] & ~meta_blocked[bank]
                                & (meta_urgent[bank] ? meta_row_drain[2]
                                   : ((meta_pipe_first[bank][0] & meta_row_02)
                                      | (meta_pipe_first[bank][1] & meta_row_12)
                                      | meta_pipe_first[bank][2])));
      meta_drain_won[bank]   = meta_drain_wants[bank] & ~meta_blocked[bank]
                             & (meta_urgent[bank] | ~|meta_pipe_wants[bank]
                                | |(meta_pipe_first[bank] & meta_row_drain));
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      meta_from_mb[bank] = mb_meta_wants[bank];
      meta_enable[bank]  = (mb_grant & mb_meta_wants[bank]) | |meta_pipe_shares[bank]
                         | (~meta_blocked[bank] & (|meta_pipe_wants[bank] | meta_drain_wants[bank]));
      meta_write[bank]   = mb_meta_wants[bank] ? (mb_grant & mb_write) : meta_drain_won[bank];
      if (meta_busy[bank]) begin
        meta_row[bank] = issued_meta_row[bank];
      end else if (mb_meta_wants[bank]) begin
        meta_row[bank] = mb_row;
      end else if (meta_urgent[bank]) begin
        meta_row[bank] = drain_row;
      end else if (|meta_pipe_wants[bank]) begin
        meta_row[bank] = ({6{meta_pipe_first[bank][0]}} & pipe_meta_row[0])
                       | ({6{meta_pipe_first[bank][1]}} & pipe_meta_row[1])
                       | ({6{meta_pipe_first[bank][2]}} & pipe_meta_row[2]);
      end else begin
        meta_row[bank] = drain_row;
      end
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================
  logic [2:0] data_granted;
  logic [2:0] meta_granted;

  // A pipe asks for both macros of one data bank and one metadata bank.
  always_comb begin
    for (int pipe = 0; pipe < 3; pipe++) begin
      data_granted[pipe] = ~pipe_data_request[pipe]
                         | (data_pipe_won[2 * pipe_data_bank[pipe]][pipe] & data_pipe_won[2 * pipe_data_bank[pipe] + 1][pipe]);
      meta_granted[pipe] = ~pipe_meta_request[pipe] | meta_pipe_won[pipe_meta_bank[pipe]][pipe];
    end
  end

  assign pipe_granted = data_granted & meta_granted;
  assign drain_grant  = |data_drain_won | |meta_drain_won;

  // A bank registers a pipe's word when the pipe won that bank's macros,
  // whether or not it won its other bank, which keeps the select off the
  // pipe's whole grant.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      data_read_lp0[bank] = data_pipe_won[2 * bank][0] & data_pipe_won[2 * bank + 1][0];
      data_read_lp1[bank] = data_pipe_won[2 * bank][1] & data_pipe_won[2 * bank + 1][1];
      data_read_mb[bank]  = mb_grant & ~mb_write & ~mb_meta & mb_mask[bank];
      meta_read_lp0[bank] = meta_pipe_won[bank][0];
      meta_read_lp1[bank] = meta_pipe_won[bank][1];
      meta_read_sp[bank]  = meta_pipe_won[bank][2];
      meta_read_mb[bank]  = mb_grant & ~mb_write & mb_meta & mb_mask[bank];
    end
  end

  // ==========================================================================
  // Tag maintenance window
  // ==========================================================================
  // The pipes stop taking requests and replays while tag_hold is high, so
  // the input registers are empty in the read and write cycles of the window.
  typedef enum logic [1:0] {
    TAG_IDLE,
    TAG_HOLD,
    TAG_READ,
    TAG_WRITE
  } tag_state_t;

  tag_state_t tag_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_state <= TAG_IDLE;
    end else begin
      case (tag_state)
        TAG_IDLE: begin
          if (tag_request) begin
            tag_state <= TAG_HOLD;
          end
        end
        TAG_HOLD: begin
          tag_state <= TAG_READ;
        end
        TAG_READ: begin
          tag_state <= TAG_WRITE;
        end
        default: begin
          tag_state <= TAG_IDLE;
        end
      endcase
    end
  end

  assign tag_hold  = (tag_state == TAG_IDLE) ? tag_request : (tag_state != TAG_WRITE);
  assign tag_read  = tag_state == TAG_READ;
  assign tag_write = (tag_state == TAG_WRITE) & tag_request_write;
  assign tag_done  = tag_state == TAG_WRITE;

endmodule
