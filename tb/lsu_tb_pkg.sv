// ============================================================================
// lsu_tb_pkg.sv  --  random source and L2 link model of the testbench
// ============================================================================
package lsu_tb_pkg;

  import lsu_ref_pkg::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A generator of its own keeps every simulator on the same sequence for a
  // seed, whatever the simulator does with $urandom.
  class lsu_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int range(int low, int high);
      logic [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Link records
  // ==========================================================================

  typedef struct {
    logic [2:0]   id;
    line_addr_t   line;
    line_data_t   data;
    bit           poisoned;
    bit           transient;
    longint       eligible;
    bit [1:0]     sent;
    bit           held;
  } fill_request_t;

  typedef struct {
    longint       due;
    logic [1:0]   kind;
    line_addr_t   line;
    bit           beat;
    logic [255:0] data;
  } wb_beat_t;

  typedef struct {
    longint       accepted;
    int           expect_kind;
  } binv_owed_t;

  typedef struct {
    bit [1:0]     seen;
    logic [255:0] half [2];
  } wb_assembly_t;

  // ==========================================================================
  // L2 link model
  // ==========================================================================

  localparam longint FILL_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  class lsu_link_model;
    lsu_memory     image;
    lsu_ref_model  model;
    lsu_random     rng;

    // Behaviour
    int            request_ready_percent;
    int            fill_delay_min;
    int            fill_delay_max;
    int            fill_send_percent;
    int            wb_credit_delay_min;
    int            wb_credit_delay_max;
    bit            wb_credits_held;
    int            binv_answer_limit;
    int            fill_credit_delay;
    int            request_room;
    longint        wb_hold_until;
    bit            binv_request_check;

    // Fill credits
    int            fill_credits;
    longint        fill_beats_decided;
    longint        fill_beats_delivered;
    longint        fill_credits_returned;
    bit            fill_beat_in_flight;
    longint        credit_arrivals[$];

    // Write-back credits, as the block holds them
    int            wb_credits;
    bit            wb_credit_in_flight;
    wb_beat_t      wb_pending[$];
    wb_assembly_t  assembly[logic [35:0]];

    // Requests, grants and back-invalidates
    fill_request_t requests[$];
    longint        grant_safe[line_addr_t];
    bit            change_open;
    line_addr_t    binv_wanted[$];
    int            binv_wanted_kind[$];
    bit            binv_presenting;
    line_addr_t    binv_line;
    int            binv_kind;
    binv_owed_t    binv_owed[line_addr_t];
    line_addr_t    binv_order[$];
    longint        binv_due[$];
    line_addr_t    binv_due_line[$];
    int            binv_due_kind[$];
    bit            binv_presented_early[line_addr_t];

    // Fills of a line that fail while its other fills succeed, counted per
    // request (-1 fails every request until stop_failing), and lines whose
    // fills are held back
    int            fail_fills[line_addr_t];
    longint        failed_fills[line_addr_t];
    bit            fills_paused[line_addr_t];
    line_addr_t    failed_lines[$];
    longint        failed_last_beats[$];

    // Write-back line being sent
    bit            wb_open;
    logic [1:0]    wb_open_kind;
    line_addr_t    wb_open_line;

    // Statistics
    longint        requests_seen;
    longint        fill_lines;
    longint        wb_victims;
    longint        binv_data_answers;
    longint        binv_empty_answers;
    longint        binv_early_requests;
    longint        last_request_cycle;

    string         error;

    function new(lsu_ref_model reference, lsu_random random);
      model                 = reference;
      rng                   = random;
      image                 = new();
      request_ready_percent = 75;
      fill_delay_min        = 2;
      fill_delay_max        = 24;
      fill_send_percent     = 80;
      wb_credit_delay_min   = 1;
      wb_credit_delay_max   = 12;
      wb_credits_held       = 1'b0;
      binv_answer_limit     = 3000;
      fill_credit_delay     = 0;
      request_room          = 0;
      wb_hold_until         = 0;
      binv_request_check    = 1'b0;
      error                 = "";
      requests_seen         = 0;
      fill_lines            = 0;
      wb_victims            = 0;
      binv_data_answers     = 0;
      binv_empty_answers    = 0;
      binv_early_requests   = 0;
      last_request_cycle    = -1;
      reset();
    endfunction

    local function void fail(string message);
      if (error == "") begin
        error = message;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    // Beats already received stay in the image, as the L2 had taken them.
    function void reset();
      foreach (wb_pending[i]) begin
        apply_beat(wb_pending[i]);
      end
      wb_pending.delete();
      assembly.delete();
      requests.delete();
      grant_safe.delete();
      binv_wanted.delete();
      binv_wanted_kind.delete();
      binv_owed.delete();
      binv_order.delete();
      binv_due.delete();
      binv_due_line.delete();
      binv_due_kind.delete();
      binv_presented_early.delete();
      wb_open               = 1'b0;
      wb_open_kind          = '0;
      wb_open_line          = '0;
      binv_presenting       = 1'b0;
      binv_line             = '0;
      binv_kind             = 0;
      fail_fills.delete();
      fills_paused.delete();
      failed_lines.delete();
      failed_last_beats.delete();
      fill_credits          = FILL_CREDITS;
      fill_beats_decided    = 0;
      fill_beats_delivered  = 0;
      fill_credits_returned = 0;
      fill_beat_in_flight   = 1'b0;
      credit_arrivals.delete();
      wb_credits            = WB_CREDITS;
      wb_credit_in_flight   = 1'b0;
    endfunction

    local function void apply_beat(wb_beat_t beat);
      line_data_t value;
      if (beat.kind == WB_BINV_EMPTY) begin
        return;
      end
      value = image.read_line(beat.line);
      value[256*beat.beat +: 256] = beat.data;
      image.write_line(beat.line, value);
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function bit request_outstanding(line_addr_t line);
      foreach (requests[i]) begin
        if (requests[i].line == line) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit idle();
      return (requests.size() == 0) && (wb_pending.size() == 0) && (binv_owed.size() == 0)
          && (credit_arrivals.size() == 0)
          && (binv_wanted.size() == 0) && !binv_presenting && (assembly.size() == 0) && !wb_open
          && !wb_credit_in_flight && !fill_beat_in_flight;
    endfunction

    function bit granted(line_addr_t line);
      return grant_safe.exists(line);
    endfunction

    function bit grant_credited(line_addr_t line);
      return grant_safe.exists(line) && (fill_credits_returned >= grant_safe[line]);
    endfunction

    // A back-invalidate may go out once every beat of the line's grant is
    // credited, or while its request has no beat yet. The credits are not
    // tagged, so a beat counts as credited only when every beat outstanding
    // at its send has been credited.
    function bit binv_allowed(line_addr_t line);
      foreach (requests[i]) begin
        if (requests[i].line == line && requests[i].sent != 2'b00) begin
          return 1'b0;
        end
      end
      if (grant_safe.exists(line) && fill_credits_returned < grant_safe[line]) begin
        return 1'b0;
      end
      if (binv_owed.exists(line)) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Requests and fills
    // ------------------------------------------------------------------------

    // Ready for the edge after next. With request_room set, the L2 holds at
    // most that many requests without both fill beats sent, and it counts
    // the request that the ready stated now may still bring as taken.
    function bit next_request_ready(bit stated);
      bit ready;
      ready = rng.chance(request_ready_percent);
      if (request_room > 0 && requests.size() + int'(stated) + 1 > request_room) begin
        ready = 1'b0;
      end
      return ready;
    endfunction

    // A line may not be asked for from the acceptance of its back-invalidate
    // until the credit of the last beat of its answer, or of any other
    // write-back of it, has returned. A request already presented at that
    // acceptance is the one exception.
    function bit line_guarded(line_addr_t line);
      if (binv_owed.exists(line)) begin
        return 1'b1;
      end
      foreach (wb_pending[i]) begin
        if (wb_pending[i].line == line) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void request_presented(line_addr_t line, longint now);
      if (binv_request_check && line_guarded(line) && !binv_presented_early.exists(line)) begin
        fail({$sformatf("L2 request for line 0x%0h presented at cycle %0d, after its back-invalidate was accepted",
                        {line, 6'h0}, now),
              binv_owed.exists(line) ? $sformatf(" at cycle %0d", binv_owed[line].accepted) : "",
              " and before the credit of its answer returned"});
      end
    endfunction

    // The answer to a back-invalidate taken while the request stood on the
    // pins may still wait for its credit when the L2 takes the request.
    function void request(logic [2:0] id, line_addr_t line, longint now);
      fill_request_t entry;
      foreach (wb_pending[i]) begin
        if (wb_pending[i].line == line && (wb_pending[i].kind == WB_VICTIM || !binv_presented_early.exists(line))) begin
          fail($sformatf("L2 request for line 0x%0h before the credit of its write-back beat returned",
                         {line, 6'h0}));
        end
      end
      foreach (requests[i]) begin
        if (requests[i].id == id) begin
          fail($sformatf("L2 request id %0d reused while its fill is outstanding", id));
        end
        if (requests[i].line == line) begin
          fail($sformatf("second outstanding L2 request for line 0x%0h", {line, 6'h0}));
        end
      end
      entry.id       = id;
      entry.line     = line;
      entry.data     = image.read_line(line);
      entry.poisoned  = model.line_poisoned(line);
      entry.transient = !entry.poisoned && fail_fills.exists(line) && fail_fills[line] != 0;
      if (entry.transient && fail_fills[line] > 0) begin
        fail_fills[line]--;
      end
      entry.eligible = now + rng.range(fill_delay_min, fill_delay_max);
      if (fills_paused.exists(line)) begin
        entry.eligible = FILL_NEVER;
      end
      entry.sent     = 2'b00;
      entry.held     = 1'b0;
      requests.push_back(entry);
      binv_presented_early.delete(line);
      requests_seen++;
      last_request_cycle = now;
    endfunction

    // Credit sampled at this edge: it can only answer beats the block had
    // sampled at an earlier edge. A failed fill counts as in the block until
    // the credit of its last beat returns, the first point at the ports at
    // which no load can still be waiting for it.
    function void fill_credit(bit credit, longint now);
      if (credit) begin
        if (fill_credits_returned + credit_arrivals.size() >= fill_beats_delivered) begin
          fail("fill credit returned without a beat to answer");
        end
        credit_arrivals.push_back(now + fill_credit_delay);
        if (failed_last_beats.size() != 0
            && failed_last_beats[0] == fill_credits_returned + credit_arrivals.size()) begin
          model.fill_failed(failed_lines.pop_front(), now);
          void'(failed_last_beats.pop_front());
        end
      end
      if (fill_beat_in_flight) begin
        fill_beats_delivered++;
      end
      fill_beat_in_flight = 1'b0;

      // The L2 may count a credit some cycles after it arrives.
      while (credit_arrivals.size() != 0 && credit_arrivals[0] <= now) begin
        void'(credit_arrivals.pop_front());
        fill_credits_returned++;
        fill_credits++;
      end
    endfunction

    function void next_fill(input  longint       now,
                            output bit           valid,
                            output logic [2:0]   id,
                            output bit           beat,
                            output bit           fill_error,
                            output logic [255:0] data);
      int candidates[$];
      int pick;

      valid      = 1'b0;
      id         = '0;
      beat       = 1'b0;
      fill_error = 1'b0;
      data       = '0;
      if (fill_credits == 0 || !rng.chance(fill_send_percent)) begin
        return;
      end
      // A line with a back-invalidate presented or unanswered gets no beat,
      // whichever of the probe and the request came first.
      foreach (requests[i]) begin
        if (!requests[i].held && requests[i].eligible <= now && !binv_owed.exists(requests[i].line)
            && !(binv_presenting && binv_line == requests[i].line)) begin
          candidates.push_back(i);
        end
      end
      if (candidates.size() == 0) begin
        return;
      end

      pick       = candidates[rng.range(0, candidates.size() - 1)];
      valid      = 1'b1;
      id         = requests[pick].id;
      beat       = requests[pick].sent[0];
      fill_error = requests[pick].poisoned || requests[pick].transient;
      // Drawn one word at a time, first draw in the top word. Without line
      // coverage the simulator evaluated a concatenation of these draws even
      // with the branch not taken, which moved every later draw.
      if (fill_error) begin
        for (int word = 3; word >= 0; word--) begin
          data[64 * word +: 64] = rng.next();
        end
      end else begin
        data = requests[pick].data[256*beat +: 256];
      end

      fill_credits--;
      fill_beats_decided++;
      fill_beat_in_flight = 1'b1;
      requests[pick].sent[beat] = 1'b1;
      if (requests[pick].sent == 2'b11) begin
        if (requests[pick].transient) begin
          if (!failed_fills.exists(requests[pick].line)) begin
            failed_fills[requests[pick].line] = 0;
          end
          failed_fills[requests[pick].line]++;
          failed_lines.push_back(requests[pick].line);
          failed_last_beats.push_back(fill_beats_decided);
        end else if (!requests[pick].poisoned) begin
          grant_safe[requests[pick].line] = fill_beats_decided;
          fill_lines++;
        end
        requests.delete(pick);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Transient fill errors
    // ------------------------------------------------------------------------

    // The next count requests for the line get a failed fill. A count of -1
    // fails every request until stop_failing.
    function void fail_next_fills(line_addr_t line, int count);
      fail_fills[line] = count;
    endfunction

    // Requests already taken and not yet answered are filled well too.
    function void stop_failing(line_addr_t line);
      fail_fills.delete(line);
      foreach (requests[i]) begin
        if (requests[i].line == line && requests[i].sent == 2'b00) begin
          requests[i].transient = 1'b0;
        end
      end
    endfunction

    function longint failures(line_addr_t line);
      return failed_fills.exists(line) ? failed_fills[line] : 0;
    endfunction

    // Holds back every fill of the line that has sent no beat, the ones
    // requested later included.
    function void pause_fills(line_addr_t line);
      fills_paused[line] = 1'b1;
      foreach (requests[i]) begin
        if (requests[i].line == line && requests[i].sent == 2'b00) begin
          requests[i].eligible = FILL_NEVER;
        end
      end
    endfunction

    function void resume_fills(line_addr_t line, longint now);
      fills_paused.delete(line);
      foreach (requests[i]) begin
        if (requests[i].line == line && requests[i].sent == 2'b00) begin
          requests[i].eligible = now + rng.range(fill_delay_min, fill_delay_max);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Write-back channel
    // ------------------------------------------------------------------------

    function void wb_beat(logic [1:0] kind, line_addr_t line, bit beat, logic [255:0] data, longint now);
      wb_beat_t     entry;
      logic [35:0]  key;
      line_data_t   whole;
      int           index;

      if (wb_credits == 0) begin
        fail($sformatf("write-back beat for line 0x%0h sent without a credit", {line, 6'h0}));
        return;
      end
      wb_credits--;

      // Lines go out whole, beat 0 first, one line at a time
      if (wb_open) begin
        if (beat != 1'b1 || kind != wb_open_kind || line != wb_open_line) begin
          fail($sformatf("write-back beat %0d kind %0d of line 0x%0h interleaved with line 0x%0h", beat, kind,
                         {line, 6'h0}, {wb_open_line, 6'h0}));
          return;
        end
        wb_open = 1'b0;
      end else begin
        if (beat != 1'b0) begin
          fail($sformatf("write-back of line 0x%0h started with beat 1", {line, 6'h0}));
          return;
        end
        if (kind != WB_BINV_EMPTY) begin
          wb_open      = 1'b1;
          wb_open_kind = kind;
          wb_open_line = line;
        end
        if (kind != WB_VICTIM && (binv_order.size() == 0 || binv_order[0] != line)) begin
          fail($sformatf("back-invalidate answer for line 0x%0h out of the order of acceptance", {line, 6'h0}));
          return;
        end
      end

      entry.due  = wb_credits_held ? 64'h7FFF_FFFF_FFFF_FFFF : now + rng.range(wb_credit_delay_min, wb_credit_delay_max);
      entry.kind = kind;
      entry.line = line;
      entry.beat = beat;
      entry.data = data;
      wb_pending.push_back(entry);

      case (kind)
        WB_VICTIM, WB_BINV_DATA: begin
          if (kind == WB_VICTIM && !grant_safe.exists(line)) begin
            fail($sformatf("victim write-back of line 0x%0h, which the block does not hold", {line, 6'h0}));
            return;
          end
          if (kind == WB_BINV_DATA && (!binv_owed.exists(line) || !grant_safe.exists(line))) begin
            fail($sformatf("back-invalidate answer with data for line 0x%0h, which was not probed or not held", {line, 6'h0}));
            return;
          end
          key = {kind, line};
          if (assembly.exists(key) && assembly[key].seen[beat]) begin
            fail($sformatf("write-back beat %0d of line 0x%0h sent twice", beat, {line, 6'h0}));
            return;
          end
          if (!assembly.exists(key)) begin
            assembly[key].seen = 2'b00;
          end
          assembly[key].seen[beat] = 1'b1;
          assembly[key].half[beat] = data;
          if (assembly[key].seen == 2'b11) begin
            whole = {assembly[key].half[1], assembly[key].half[0]};
            assembly.delete(key);
            index = model.match_write_back(line, whole);
            if (index < 0) begin
              fail($sformatf("write-back (kind %0d) of line 0x%0h carries data of no newer program-order state",
                             kind, {line, 6'h0}));
              return;
            end
            // A commit writes dirty metadata lines back as kind 0 and keeps
            // them cached clean, so inside a change the grant stands.
            if (kind != WB_VICTIM || !change_open) begin
              grant_safe.delete(line);
            end
            if (kind == WB_VICTIM) begin
              wb_victims++;

              // A probe taken during the eviction is answered after it, empty.
              if (binv_owed.exists(line)) begin
                binv_owed[line].expect_kind = 2;
              end
            end else begin
              if (binv_owed[line].expect_kind == 2) begin
                fail($sformatf("back-invalidate of line 0x%0h answered with data, expected none", {line, 6'h0}));
              end
              binv_answered(line);
              binv_data_answers++;
            end
          end
        end
        WB_BINV_EMPTY: begin
          if (!binv_owed.exists(line)) begin
            fail($sformatf("empty back-invalidate answer for line 0x%0h, which was not probed", {line, 6'h0}));
            return;
          end
          if (beat != 1'b0 || data != '0) begin
            fail($sformatf("empty back-invalidate answer for line 0x%0h has beat %0d or data", {line, 6'h0}, beat));
            return;
          end
          if (binv_owed[line].expect_kind == 1) begin
            fail($sformatf("back-invalidate of dirty line 0x%0h answered without data", {line, 6'h0}));
            return;
          end
          grant_safe.delete(line);
          binv_answered(line);
          binv_empty_answers++;
        end
        default: begin
          fail($sformatf("write-back kind %0d is not defined", kind));
        end
      endcase
    endfunction

    local function void binv_answered(line_addr_t line);
      binv_owed.delete(line);
      void'(binv_order.pop_front());
      foreach (requests[i]) begin
        if (requests[i].line == line) begin
          requests[i].held = 1'b0;
        end
      end
    endfunction

    // Credit pulse for the next cycle. A beat's data reaches the image, and
    // its line may be requested again, once the block has sampled the credit
    // pulse, so a request made before that sees the old line, which is the
    // latest order the link allows.
    function bit next_wb_credit(longint now);
      if (wb_credit_in_flight) begin
        wb_credits++;
        apply_beat(wb_pending[0]);
        void'(wb_pending.pop_front());
      end
      wb_credit_in_flight = (wb_pending.size() != 0 && wb_pending[0].due <= now && now >= wb_hold_until);
      return wb_credit_in_flight;
    endfunction

    // No write-back credit returns before cycle release_cycle.
    function void hold_wb_credits_until(longint release_cycle);
      wb_hold_until = release_cycle;
    endfunction

    function void release_wb_credits(longint now);
      wb_credits_held = 1'b0;
      foreach (wb_pending[i]) begin
        wb_pending[i].due = now + rng.range(wb_credit_delay_min, wb_credit_delay_max);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Back-invalidates
    // ------------------------------------------------------------------------

    // expect_kind: 0 either answer, 1 must carry data, 2 must not.
    function void want_binv(line_addr_t line, int expect_kind);
      binv_wanted.push_back(line);
      binv_wanted_kind.push_back(expect_kind);
    endfunction

    // The back-invalidate joins the queue at cycle due and is presented
    // from then on, once the ones before it are taken and rule 4 allows it.
    function void schedule_binv(line_addr_t line, int expect_kind, longint due);
      int index;
      index = 0;
      while (index < binv_due.size() && binv_due[index] <= due) begin
        index++;
      end
      binv_due.insert(index, due);
      binv_due_line.insert(index, line);
      binv_due_kind.insert(index, expect_kind);
    endfunction

    function void release_due_binv(longint now);
      while (binv_due.size() != 0 && binv_due[0] <= now) begin
        want_binv(binv_due_line.pop_front(), binv_due_kind.pop_front());
        void'(binv_due.pop_front());
      end
    endfunction

    function void next_binv(output bit valid, output line_addr_t line);
      if (!binv_presenting && binv_wanted.size() != 0 && binv_allowed(binv_wanted[0])) begin
        binv_presenting = 1'b1;
        binv_line       = binv_wanted.pop_front();
        binv_kind       = binv_wanted_kind.pop_front();
        foreach (requests[i]) begin
          if (requests[i].line == binv_line) begin
            requests[i].held = 1'b1;
          end
        end
      end
      valid = binv_presenting;
      line  = binv_line;
    endfunction

    function void binv_accepted(longint now);
      binv_owed_t entry;
      entry.accepted    = now;
      entry.expect_kind = binv_kind;

      // Data is owed only while the line has a state newer than the last
      // one written back.
      if (binv_kind == 1 && !model.line_dirty_since_write_back(binv_line)) begin
        entry.expect_kind = 2;
      end
      binv_owed[binv_line] = entry;
      binv_order.push_back(binv_line);
      binv_presenting   = 1'b0;
    endfunction

    // Whether a request for the line was presented, and not taken, at the
    // edge that accepted its back-invalidate. The block then holds no copy,
    // so the answer must be kind 2.
    function void binv_met_request(line_addr_t line, bit presented);
      if (presented) begin
        binv_presented_early[line] = 1'b1;
        binv_early_requests++;
        if (binv_request_check && binv_owed.exists(line)) begin
          binv_owed[line].expect_kind = 2;
        end
      end else begin
        binv_presented_early.delete(line);
      end
    endfunction

    function void check_time(longint now);
      foreach (binv_owed[line]) begin
        if (now - binv_owed[line].accepted > binv_answer_limit) begin
          fail($sformatf("back-invalidate of line 0x%0h not answered after %0d cycles", {line, 6'h0},
                         binv_answer_limit));
        end
      end
    endfunction
  endclass

endpackage
