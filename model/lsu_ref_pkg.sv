// ============================================================================
// lsu_ref_pkg.sv  --  architectural reference model of the load/store unit
// ============================================================================
package lsu_ref_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] FAULT_NONE       = 3'd0;
  localparam logic [2:0] FAULT_UNADDR     = 3'd1;
  localparam logic [2:0] FAULT_BOUNDS     = 3'd2;
  localparam logic [2:0] FAULT_MISALIGN   = 3'd3;
  localparam logic [2:0] FAULT_BUS        = 3'd4;

  // Store-pipe drops that are not fault codes, used as counter index 4
  localparam logic [2:0] DROP_ILLEGAL     = 3'd5;

  localparam logic [1:0] OP_STORE         = 2'd0;
  localparam logic [1:0] OP_SHADOW        = 2'd1;

  localparam int         COUNTERS         = 5;

  // Register ring map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL_STAGE   = 8'h04;
  localparam logic [7:0] REG_BASE_STAGE   = 8'h08;
  localparam logic [7:0] REG_ASID_STAGE   = 8'h0C;
  localparam logic [7:0] REG_COMMIT       = 8'h10;
  localparam logic [7:0] REG_FLUSH        = 8'h14;
  localparam logic [7:0] REG_CTRL         = 8'h18;
  localparam logic [7:0] REG_BASE         = 8'h1C;
  localparam logic [7:0] REG_ASID         = 8'h20;
  localparam logic [7:0] REG_STATUS       = 8'h24;
  localparam logic [7:0] REG_FAULT_FIRST  = 8'h28;

  localparam logic [31:0] ID_VALUE        = 32'h4C53_5501;

  // Figures of the interface
  localparam int         FILL_CREDITS     = 4;
  localparam int         WB_CREDITS       = 4;
  localparam int         WAIT_SLOTS       = 16;
  localparam int         MISS_ENTRIES     = 8;
  localparam int         HIT_LATENCY      = 6;
  localparam int         LATENCY_BOUND    = 7;
  localparam int         DRAIN_AGE        = 16;
  localparam int         SYNC_STAGES      = 3;
  localparam int         MIRROR_LAG       = 16;
  localparam int         RESET_READY      = 32;
  localparam int         RESET_MIN_NS     = 60;

  localparam logic [1:0] WB_VICTIM        = 2'd0;
  localparam logic [1:0] WB_BINV_DATA     = 2'd1;
  localparam logic [1:0] WB_BINV_EMPTY    = 2'd2;

  typedef logic [33:0]  line_addr_t;
  typedef logic [511:0] line_data_t;

  typedef struct packed {
    logic        check_enable;
    logic [27:0] base;
    logic [15:0] asid;
  } config_t;

  localparam config_t CONFIG_RESET = '{check_enable: 1'b1, base: 28'd0, asid: 16'd0};

  // ==========================================================================
  // Address and check rules
  // ==========================================================================

  function automatic int access_bytes(logic [1:0] size);
    return 1 << size;
  endfunction

  function automatic logic [39:0] shadow_address(logic [47:0] va, logic [27:0] base);
    logic [43:0] granule;
    granule = va[47:4];
    return granule[39:0] + {base, 12'h000};
  endfunction

  function automatic bit access_misaligned(logic [47:0] va, logic [1:0] size);
    return (int'(va[2:0]) + access_bytes(size)) > 8;
  endfunction

  function automatic bit shadow_misaligned(logic [47:0] va, logic [1:0] size);
    return (int'(va[6:4]) + access_bytes(size)) > 8;
  endfunction

  function automatic bit metadata_passes(logic [7:0] metadata, logic [47:0] va, logic [1:0] size);
    return metadata[7] && ((int'(va[3:0]) + access_bytes(size)) <= int'(metadata[4:0]));
  endfunction

  // ==========================================================================
  // Initial memory contents
  // ==========================================================================

  // Physical space 0x10_0000_0000 to 0x1F_FFFF_FFFF holds data with a
  // hashed pattern. Everything else starts as valid metadata with a count
  // of 16, so only shadow writes and presets create faults.
  function automatic logic [7:0] initial_byte(logic [39:0] pa);
    logic [63:0] hash;
    if (pa[39:36] != 4'h1) begin
      return 8'h90;
    end
    hash = {24'h0, pa} * 64'h9E37_79B9_7F4A_7C15;
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58_476D_1CE4_E5B9;
    return hash[39:32] ^ hash[7:0];
  endfunction

  function automatic line_data_t initial_line(line_addr_t line);
    line_data_t value;
    for (int i = 0; i < 64; i++) begin
      value[8*i +: 8] = initial_byte({line, i[5:0]});
    end
    return value;
  endfunction

  // ==========================================================================
  // Sparse line memory
  // ==========================================================================

  class lsu_memory;
    line_data_t lines[line_addr_t];

    function line_data_t read_line(line_addr_t line);
      if (lines.exists(line)) begin
        return lines[line];
      end
      return initial_line(line);
    endfunction

    function void write_line(line_addr_t line, line_data_t value);
      lines[line] = value;
    endfunction

    function logic [7:0] read_byte(logic [39:0] pa);
      line_data_t value;
      value = read_line(pa[39:6]);
      return value[8*pa[5:0] +: 8];
    endfunction

    function void write_byte(logic [39:0] pa, logic [7:0] data);
      line_data_t value;
      value = read_line(pa[39:6]);
      value[8*pa[5:0] +: 8] = data;
      lines[pa[39:6]] = value;
    endfunction

    function void copy_from(lsu_memory other);
      lines.delete();
      foreach (other.lines[line]) begin
        lines[line] = other.lines[line];
      end
    endfunction
  endclass

  // ==========================================================================
  // Architectural model
  // ==========================================================================

  class lsu_ref_model;
    lsu_memory   memory;
    bit          poisoned[line_addr_t];

    config_t     active;
    config_t     staged;

    longint unsigned fault_count[COUNTERS];

    // Every program-order state of a line since the last write-back the
    // block made of it. A write-back must carry one of the later states.
    line_data_t  versions[line_addr_t][$];
    int          written[line_addr_t];

    // Fills that fail once or for a while, where the same line also fills
    // well: the clk edge at which the last failed fill of a line left the
    // block with the credit of its last beat, and the passed entries of a
    // line that lost it and wait for their refetch. Which queued entries
    // hold their line is not seen at the ports, so the run that builds the
    // case states the count. An entry still waiting for its first fill is
    // dropped by a failed one, which the model cannot foresee, so such fills
    // are made to fail only on lines without one.
    longint      fill_failed_at[line_addr_t];
    int          refetch_waiting[line_addr_t];

    function new();
      memory = new();
      active = CONFIG_RESET;
      staged = CONFIG_RESET;
      foreach (fault_count[i]) begin
        fault_count[i] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Memory state
    // ------------------------------------------------------------------------

    function void preset_byte(logic [39:0] pa, logic [7:0] data);
      memory.write_byte(pa, data);
    endfunction

    function bit line_poisoned(line_addr_t line);
      return poisoned.exists(line);
    endfunction

    // After a reset of the clk domain the block holds nothing, so the
    // architectural state becomes the L2 image.
    function void rebase(lsu_memory image);
      memory.copy_from(image);
      versions.delete();
      written.delete();
      fill_failed_at.delete();
      refetch_waiting.delete();
    endfunction

    local function void record_version(line_addr_t line, line_data_t previous);
      if (!versions.exists(line)) begin
        versions[line].push_back(previous);
        written[line] = 0;
      end
      versions[line].push_back(memory.read_line(line));
    endfunction

    // ------------------------------------------------------------------------
    // Loads
    // ------------------------------------------------------------------------

    function void load_result(input  logic [47:0] va,
                              input  logic [39:0] pa,
                              input  logic [1:0]  size,
                              input  logic        sign,
                              input  config_t     cfg,
                              output logic [63:0] data,
                              output logic [2:0]  fault);
      logic [39:0] sa;
      logic [63:0] raw;
      int          bytes;

      data  = 64'd0;
      bytes = access_bytes(size);
      sa    = shadow_address(va, cfg.base);

      if (access_misaligned(va, size)) begin
        fault = FAULT_MISALIGN;
        return;
      end
      // Code 4 holds even where older stores supply every byte. A store to a
      // line that fails every fill never holds it, so it is dropped and
      // never seen.
      if (line_poisoned(pa[39:6]) || (cfg.check_enable && line_poisoned(sa[39:6]))) begin
        fault = FAULT_BUS;
        return;
      end
      if (cfg.check_enable) begin
        logic [7:0] metadata;
        metadata = memory.read_byte(sa);
        if (!metadata[7]) begin
          fault = FAULT_UNADDR;
          return;
        end
        if (!metadata_passes(metadata, va, size)) begin
          fault = FAULT_BOUNDS;
          return;
        end
      end

      fault = FAULT_NONE;
      raw   = 64'd0;
      for (int i = 0; i < bytes; i++) begin
        raw[8*i +: 8] = memory.read_byte(pa + 40'(i));
      end
      if (sign && raw[8*bytes-1]) begin
        for (int i = bytes; i < 8; i++) begin
          raw[8*i +: 8] = 8'hFF;
        end
      end
      data = raw;
    endfunction

    // A failed fill of a line that also fills well. It drops no passed entry
    // that has held the line, and counts one code 4 for each that waits for
    // its refetch.
    function void fill_failed(line_addr_t line, longint ended);
      fill_failed_at[line] = ended;
      if (refetch_waiting.exists(line)) begin
        fault_count[3] += longint'(refetch_waiting[line]);
      end
    endfunction

    // Whether a load returns the result of load_result or code 4 depends on
    // whether it waited for the fill that failed, which is timing. Code 4 is
    // therefore allowed only where a failed fill of its data line, or of its
    // metadata line when checked, was still in the block at or after its
    // acceptance. A misaligned load never has code 4.
    function bit bus_error_possible(logic [47:0] va, logic [39:0] pa, logic [1:0] size, config_t cfg,
                                    longint accepted);
      logic [39:0] sa;
      if (access_misaligned(va, size)) begin
        return 1'b0;
      end
      if (fill_failed_at.exists(pa[39:6]) && fill_failed_at[pa[39:6]] >= accepted) begin
        return 1'b1;
      end
      sa = shadow_address(va, cfg.base);
      return cfg.check_enable && fill_failed_at.exists(sa[39:6]) && fill_failed_at[sa[39:6]] >= accepted;
    endfunction

    // ------------------------------------------------------------------------
    // Store pipe
    // ------------------------------------------------------------------------

    // Outcome of a store-pipe operation against the current state: a fault
    // code, FAULT_NONE, or DROP_ILLEGAL.
    function logic [2:0] store_outcome(logic [1:0]  op,
                                       logic [47:0] va,
                                       logic [39:0] pa,
                                       logic [1:0]  size,
                                       config_t     cfg);
      logic [39:0] sa;
      sa = shadow_address(va, cfg.base);

      if (op == OP_SHADOW) begin
        if (shadow_misaligned(va, size)) begin
          return FAULT_MISALIGN;
        end
        if (line_poisoned(sa[39:6])) begin
          return FAULT_BUS;
        end
        return FAULT_NONE;
      end
      if (op != OP_STORE) begin
        return DROP_ILLEGAL;
      end

      if (access_misaligned(va, size)) begin
        return FAULT_MISALIGN;
      end
      if (cfg.check_enable && line_poisoned(sa[39:6])) begin
        return FAULT_BUS;
      end
      if (cfg.check_enable) begin
        logic [7:0] metadata;
        metadata = memory.read_byte(sa);
        if (!metadata[7]) begin
          return FAULT_UNADDR;
        end
        if (!metadata_passes(metadata, va, size)) begin
          return FAULT_BOUNDS;
        end
      end

      // A store that fails its check is dropped before its data line is
      // asked for, so a failing data fill is met only after a passed check.
      if (line_poisoned(pa[39:6])) begin
        return FAULT_BUS;
      end
      return FAULT_NONE;
    endfunction

    // Applies an accepted store-pipe operation in program order and counts
    // its fault. Returns the outcome.
    function logic [2:0] store_accept(logic [1:0]  op,
                                      logic [47:0] va,
                                      logic [39:0] pa,
                                      logic [1:0]  size,
                                      logic [63:0] data,
                                      config_t     cfg);
      logic [2:0]  outcome;
      logic [39:0] sa;
      int          bytes;

      outcome = store_outcome(op, va, pa, size, cfg);
      bytes   = access_bytes(size);

      case (outcome)
        FAULT_UNADDR:   fault_count[0]++;
        FAULT_BOUNDS:   fault_count[1]++;
        FAULT_MISALIGN: fault_count[2]++;
        FAULT_BUS:      fault_count[3]++;
        DROP_ILLEGAL:   fault_count[4]++;
        default: ;
      endcase
      if (outcome != FAULT_NONE) begin
        return outcome;
      end

      if (op == OP_SHADOW) begin
        line_addr_t line;
        line_data_t previous;
        sa     = shadow_address(va, cfg.base);
        line   = sa[39:6];
        previous = memory.read_line(line);
        for (int i = 0; i < bytes; i++) begin
          memory.write_byte(sa + 40'(i), data[8*i +: 8]);
        end
        record_version(line, previous);
      end else begin
        line_addr_t line;
        line_data_t previous;
        line   = pa[39:6];
        previous = memory.read_line(line);
        for (int i = 0; i < bytes; i++) begin
          memory.write_byte(pa + 40'(i), data[8*i +: 8]);
        end
        record_version(line, previous);
      end
      return outcome;
    endfunction

    // ------------------------------------------------------------------------
    // Write-back data
    // ------------------------------------------------------------------------

    // A write-back of a line must carry a program-order state of it that is
    // newer than the last one written back. Returns the index matched, or -1.
    function int match_write_back(line_addr_t line, line_data_t data);
      if (!versions.exists(line)) begin
        return -1;
      end
      for (int k = written[line] + 1; k < versions[line].size(); k++) begin
        if (versions[line][k] == data) begin
          written[line] = k;
          return k;
        end
      end
      return -1;
    endfunction

    function bit line_dirty_since_write_back(line_addr_t line);
      return versions.exists(line) && (written[line] + 1 < versions[line].size());
    endfunction

    function line_data_t latest_line(line_addr_t line);
      return memory.read_line(line);
    endfunction
  endclass

endpackage
