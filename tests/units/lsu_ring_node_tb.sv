// ============================================================================
// lsu_ring_node_tb.sv  --  ring node against a register map model
// ============================================================================
`timescale 1ns/1ps

module lsu_ring_node_tb;

  localparam int CYCLES = 20000;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  logic              ring_clk = 1'b0;
  logic              reset    = 1'b1;
  logic              ring_in_valid = 1'b0;
  logic              ring_in_write = 1'b0;
  logic [11:0]       ring_in_addr  = '0;
  logic [31:0]       ring_in_data  = '0;
  logic              ring_out_valid;
  logic              ring_out_write;
  logic [11:0]       ring_out_addr;
  logic [31:0]       ring_out_data;
  logic              staged_check_enable;
  logic [39:12]      staged_shadow_base;
  logic [15:0]       staged_asid;
  logic              commit_request;
  logic              flush_request;
  logic              flush_data;
  logic [4:0]        fault_clear;
  logic              active_check_enable = 1'b0;
  logic [39:12]      active_shadow_base  = '0;
  logic [15:0]       active_asid         = '0;
  logic              configured          = 1'b0;
  logic              commit_busy         = 1'b0;
  logic              flush_busy          = 1'b0;
  logic [4:0][31:0]  fault_count         = '0;

  always begin
    #5.0 ring_clk = ~ring_clk;
  end

  lsu_ring_node u_ring (
    .ring_clk            (ring_clk),
    .reset               (reset),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .staged_check_enable (staged_check_enable),
    .staged_shadow_base  (staged_shadow_base),
    .staged_asid         (staged_asid),
    .commit_request      (commit_request),
    .flush_request       (flush_request),
    .flush_data          (flush_data),
    .fault_clear         (fault_clear),
    .active_check_enable (active_check_enable),
    .active_shadow_base  (active_shadow_base),
    .active_asid         (active_asid),
    .configured          (configured),
    .commit_busy         (commit_busy),
    .flush_busy          (flush_busy),
    .fault_count         (fault_count)
  );

  // --------------------------------------------------------------------------
  // Register map model
  // --------------------------------------------------------------------------
  logic         model_check_enable;
  logic [39:12] model_shadow_base;
  logic [15:0]  model_asid;

  function automatic logic [31:0] model_read(input logic [7:0] offset);
    case (offset)
      8'h00:   return 32'h4C53_5501;
      8'h04:   return {31'd0, model_check_enable};
      8'h08:   return {4'd0, model_shadow_base};
      8'h0C:   return {16'd0, model_asid};
      8'h10:   return {31'd0, commit_busy};
      8'h14:   return {31'd0, flush_busy};
      8'h18:   return {31'd0, active_check_enable};
      8'h1C:   return {4'd0, active_shadow_base};
      8'h20:   return {16'd0, active_asid};
      8'h24:   return {29'd0, flush_busy, commit_busy, configured};
      8'h28:   return fault_count[0];
      8'h2C:   return fault_count[1];
      8'h30:   return fault_count[2];
      8'h34:   return fault_count[3];
      8'h38:   return fault_count[4];
      default: return 32'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus and checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int served_reads [16];
  int served_writes [16];
  int forwarded = 0;
  int dropped   = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  logic [7:0]  offset;
  logic        serve;
  logic        expect_valid;
  logic        expect_write;
  logic [11:0] expect_addr;
  logic [31:0] expect_data;
  logic [4:0]  expect_clear;
  bit          reset_seen = 1'b0;
  int          reset_run  = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge ring_clk);
      #1;

      // Registered outputs against the model
      if (reset_seen) begin
        if (ring_out_valid !== expect_valid) begin
          fail($sformatf("valid %b, expected %b", ring_out_valid, expect_valid));
        end
        if (expect_valid && {ring_out_write, ring_out_addr, ring_out_data}
                            !== {expect_write, expect_addr, expect_data}) begin
          fail($sformatf("packet %b %h %h, expected %b %h %h", ring_out_write, ring_out_addr,
                         ring_out_data, expect_write, expect_addr, expect_data));
        end
        if ({staged_check_enable, staged_shadow_base, staged_asid}
            !== {model_check_enable, model_shadow_base, model_asid}) begin
          fail("staged registers differ from the model");
        end
      end

      // New inputs: resets in short bursts, packets on most cycles
      if (reset_run > 0) begin
        reset_run--;
      end else if ($urandom_range(99, 0) < 4) begin
        reset_run = $urandom_range(3, 0);
      end
      reset         = (cycle < 3) || (reset_run > 0);
      ring_in_valid = $urandom_range(9, 0) < 8;
      ring_in_write = 1'($urandom());
      if ($urandom_range(1, 0) == 0) begin
        ring_in_addr[11:8] = 4'd0;
      end else begin
        ring_in_addr[11:8] = 4'($urandom());
      end
      if ($urandom_range(9, 0) < 8) begin
        ring_in_addr[7:0] = 8'(4 * $urandom_range(15, 0));
      end else begin
        ring_in_addr[7:0] = 8'($urandom());
      end
      ring_in_data        = $urandom();
      active_check_enable = 1'($urandom());
      active_shadow_base  = 28'($urandom());
      active_asid         = 16'($urandom());
      configured          = 1'($urandom());
      commit_busy         = 1'($urandom());
      flush_busy          = 1'($urandom());
      for (int i = 0; i < 5; i++) begin
        fault_count[i] = $urandom();
      end
      #1;

      // Requests to the crossing, with address bits 1:0 ignored
      offset = {ring_in_addr[7:2], 2'b00};
      serve  = ring_in_valid && !reset && ring_in_addr[11:8] == 4'd0;
      expect_clear = '0;
      for (int i = 0; i < 5; i++) begin
        expect_clear[i] = serve && ring_in_write && offset == 8'(8'h28 + 4 * i);
      end
      if (commit_request !== (serve && ring_in_write && offset == 8'h10 && ring_in_data[0])) begin
        fail("commit request");
      end
      if (flush_request !== (serve && ring_in_write && offset == 8'h14 && ring_in_data[0])) begin
        fail("flush request");
      end
      if (flush_request && flush_data !== ring_in_data[1]) begin
        fail("flush data bit");
      end
      if (fault_clear !== expect_clear) begin
        fail($sformatf("fault clear %b, expected %b", fault_clear, expect_clear));
      end

      // Expected packet after the edge
      expect_valid = ring_in_valid && !reset;
      expect_write = ring_in_write;
      expect_addr  = {ring_in_addr[11:8] - 4'd1, ring_in_addr[7:0]};
      expect_data  = (serve && !ring_in_write) ? model_read(offset) : ring_in_data;
      if (serve && ring_in_write) begin
        served_writes[offset[5:2]]++;
      end
      if (serve && !ring_in_write) begin
        served_reads[offset[5:2]]++;
      end
      if (expect_valid && !serve) begin
        forwarded++;
      end
      if (ring_in_valid && reset) begin
        dropped++;
      end

      // Staged registers after the edge
      if (reset) begin
        reset_seen         = 1'b1;
        model_check_enable = 1'b1;
        model_shadow_base  = '0;
        model_asid         = '0;
      end else if (serve && ring_in_write) begin
        case (offset)
          8'h04:   model_check_enable = ring_in_data[0];
          8'h08:   model_shadow_base  = ring_in_data[27:0];
          8'h0C:   model_asid         = ring_in_data[15:0];
          default: ;
        endcase
      end
    end

    // Every register read and written, packets forwarded and dropped
    for (int i = 0; i < 15; i++) begin
      if (served_reads[i] == 0 || served_writes[i] == 0) begin
        fail($sformatf("register %h not exercised", 4 * i));
      end
    end
    if (forwarded == 0 || dropped == 0) begin
      fail("no forwarded or dropped packet");
    end
    $display("served %0d reads and %0d writes at 0x04, forwarded %0d, dropped %0d",
             served_reads[1], served_writes[1], forwarded, dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
