// ============================================================================
// lsu_tag_lookup.sv  --  one pipe's data and metadata tag compare
// ============================================================================
module lsu_tag_lookup
  import lsu_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  // Cycle 1 lookup
  input  logic                           lookup_data,
  input  logic [5:0]                     data_set,
  input  logic [DATA_TAG_BITS-1:0]       data_tag,
  input  logic                           lookup_meta,
  input  logic [5:0]                     meta_set,
  input  logic [META_TAG_BITS-1:0]       meta_tag,

  // Line state
  input  logic [SETS-1:0][DATA_WAYS-1:0] data_valid,
  input  logic [SETS-1:0][META_WAYS-1:0] meta_valid,
  input  logic                           evict_valid,
  input  logic                           evict_meta,
  input  logic [5:0]                     evict_set,
  input  logic [2:0]                     evict_way,

  // Tag maintenance
  input  logic                           maint_read,
  input  logic                           maint_write,
  input  logic                           maint_data,
  input  logic                           maint_meta,
  input  logic [5:0]                     maint_set,
  input  logic [2:0]                     maint_data_way,
  input  logic [1:0]                     maint_meta_way,
  input  logic [DATA_TAG_BITS-1:0]       maint_data_tag,
  input  logic [META_TAG_BITS-1:0]       maint_meta_tag,
  output logic [255:0]                   maint_data_row,
  output logic [255:0]                   maint_meta_row,

  // Cycle 3 result
  output logic                           c3_data_hit,
  output logic [2:0]                     c3_data_way,
  output logic                           c3_meta_hit,
  output logic [1:0]                     c3_meta_way
);

endmodule
