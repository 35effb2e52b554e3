// ============================================================================
// lsu_sram_64x256_tb.sv  --  unit test of the SRAM wrapper and its clock gate
// ============================================================================
// A gate held open changes only power: every read and write stays as it
// was, so the top-level testbench cannot tell. This bench watches the
// macro's clock pin and fails on such a copy
// (tests/units/sram_gate_spoiled.sh).
module lsu_sram_64x256_tb;

  logic         clk = 1'b0;
  logic         scan_en;
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [255:0] write_data;
  logic [255:0] read_data;
  int           errors = 0;

  always #5 clk = ~clk;

  lsu_sram_64x256 dut (.*);

  // ==========================================================================
  // Macro clock
  // ==========================================================================
  // Each cycle is judged from the middle of one low phase to the next, so
  // that no count races an edge of clk. A cycle whose edge saw chip enable
  // or scan_en high must hold one pulse that rises and falls with clk, and
  // any other cycle none.
  string   phase = "reset";
  bit      judging = 1'b0;
  bit      expected_pulse;
  int      changes;
  int      pulses;
  int      pulses_expected;
  realtime clk_rise;
  realtime clk_fall;
  realtime macro_rise;
  realtime macro_fall;

  always @(posedge clk) clk_rise = $realtime;
  always @(negedge clk) clk_fall = $realtime;

  always @(dut.u_macro.clk) begin
    changes++;
    if (dut.u_macro.clk === 1'b1) begin
      macro_rise = $realtime;
    end else begin
      macro_fall = $realtime;
    end
  end

  always begin
    @(negedge clk);
    #2.5;
    if (judging) begin
      if (expected_pulse) begin
        pulses_expected++;
        if (changes != 2 || macro_rise != clk_rise || macro_fall != clk_fall) begin
          $display("error %s: macro clock did not run with clk in a cycle with chip enable or scan_en high (%0d changes)",
                   phase, changes);
          errors++;
        end else begin
          pulses++;
        end
      end else if (changes != 0) begin
        $display("error %s: macro clock pulsed in a cycle with chip enable and scan_en low (%0d changes)", phase, changes);
        errors++;
      end
    end
    changes        = 0;
    expected_pulse = chip_enable | scan_en;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The macro reads the old row in every enabled cycle, writes included, and
  // its read data holds through the cycles without chip enable. An edge that
  // only scan_en lets through leaves the data unknown.
  logic [255:0] memory [0:63];
  logic [255:0] expected_read;
  bit           read_known = 1'b0;

  always @(posedge clk) begin
    if (chip_enable) begin
      expected_read = memory[address];
      read_known    = 1'b1;
      if (write_enable) begin
        memory[address] = write_data;
      end
    end else if (scan_en) begin
      read_known = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (judging && read_known && read_data !== expected_read) begin
      $display("error %s: read data 0x%0h, expected 0x%0h", phase, read_data[63:0], expected_read[63:0]);
      errors++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change on the falling edge, as the banks drive them from
  // registers and logic, except in the glitch cases.
  task automatic drive(logic enable, logic write, logic test);
    @(negedge clk);
    chip_enable  = enable;
    write_enable = write;
    scan_en      = test;
    address      = 6'($urandom_range(7));
    write_data   = {8{$urandom}};
  endtask

  task automatic cycles(int count, logic enable, logic write, logic test);
    repeat (count) begin
      drive(enable, write, test);
    end
  endtask

  initial begin
    chip_enable  = 1'b0;
    write_enable = 1'b0;
    scan_en      = 1'b0;
    address      = '0;
    write_data   = '0;
    repeat (3) @(negedge clk);

    // Every row used is written before it is read.
    phase = "fill";
    for (int row = 0; row < 8; row++) begin
      @(negedge clk);
      chip_enable  = 1'b1;
      write_enable = 1'b1;
      address      = 6'(row);
      write_data   = {8{$urandom}};
    end
    judging = 1'b1;

    phase = "idle";
    cycles(20, 1'b0, 1'b0, 1'b0);

    phase = "enabled";
    cycles(20, 1'b1, 1'b0, 1'b0);
    cycles(10, 1'b1, 1'b1, 1'b0);

    phase = "random";
    repeat (300) begin
      drive(1'($urandom_range(1)), 1'($urandom_range(1)), 1'b0);
    end

    phase = "scan";
    cycles(20, 1'b0, 1'b0, 1'b1);
    cycles(5, 1'b1, 1'b0, 1'b1);
    cycles(5, 1'b0, 1'b0, 1'b0);

    // Chip enable that falls while clk is high must not cut the pulse short,
    // and one that rises then must wait for the next edge.
    phase = "glitch";
    repeat (10) begin
      drive(1'b1, 1'b0, 1'b0);
      @(posedge clk);
      #2;
      chip_enable = 1'b0;
      drive(1'b0, 1'b0, 1'b0);
      @(posedge clk);
      #2;
      chip_enable = 1'b1;
    end

    phase = "end";
    cycles(3, 1'b0, 1'b0, 1'b0);
    judging = 1'b0;

    if (pulses == 0 || pulses != pulses_expected) begin
      $display("error: %0d of %0d expected macro clock pulses seen", pulses, pulses_expected);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lsu_sram_64x256_tb (%0d macro clock pulses)", pulses);
    end else begin
      $fatal(1, "FAIL lsu_sram_64x256_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
