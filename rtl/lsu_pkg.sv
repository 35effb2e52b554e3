// ============================================================================
// lsu_pkg.sv  --  shared sizes and codes of the load/store unit
// ============================================================================
package lsu_pkg;

  // ---------------------------------------------------------------------------
  // Cache geometry
  // ---------------------------------------------------------------------------
  localparam int BANKS         = 8;
  localparam int SETS          = 64;
  localparam int DATA_WAYS     = 8;
  localparam int META_WAYS     = 4;
  localparam int DATA_TAG_BITS = 28;
  localparam int META_TAG_BITS = 44;
  localparam int DATA_MACROS   = 2 * BANKS;

  // ---------------------------------------------------------------------------
  // Queues and slots
  // ---------------------------------------------------------------------------
  localparam int WAIT_SLOTS   = 16;
  localparam int SLOT_BITS    = 4;
  localparam int MISS_ENTRIES = 8;
  localparam int DRAIN_AGE    = 16;
  localparam int PIPE_AGE     = 16;

  // ---------------------------------------------------------------------------
  // Fault codes
  // ---------------------------------------------------------------------------
  localparam logic [2:0] FAULT_NONE          = 3'd0;
  localparam logic [2:0] FAULT_UNADDRESSABLE = 3'd1;
  localparam logic [2:0] FAULT_BOUNDS        = 3'd2;
  localparam logic [2:0] FAULT_MISALIGNED    = 3'd3;
  localparam logic [2:0] FAULT_BUS           = 3'd4;

  // ---------------------------------------------------------------------------
  // Fault counter pulses
  // ---------------------------------------------------------------------------
  localparam int COUNT_UNADDRESSABLE = 0;
  localparam int COUNT_BOUNDS        = 1;
  localparam int COUNT_MISALIGNED    = 2;
  localparam int COUNT_BUS           = 3;
  localparam int COUNT_ILLEGAL_OP    = 4;

  // ---------------------------------------------------------------------------
  // Store-pipe operations
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_STORE        = 2'd0;
  localparam logic [1:0] OP_SHADOW_WRITE = 2'd1;

endpackage
