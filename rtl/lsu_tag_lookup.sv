// ============================================================================
// lsu_tag_lookup.sv  --  one pipe's data and metadata tag compare
// ============================================================================
module lsu_tag_lookup
  import lsu_pkg::*;
#(
  parameter bit STORE_PIPE = 1'b0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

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
  output logic [DATA_WAYS-1:0]           c3_data_select,
  output logic                           c3_meta_hit,
  output logic [1:0]                     c3_meta_way,
  output logic [META_WAYS-1:0]           c3_meta_select
);

  // ==========================================================================
  // Tag macros
  // ==========================================================================
  logic         maint_access;
  logic [255:0] data_row;
  logic [255:0] meta_row;
  logic [255:0] data_row_merged;
  logic [255:0] meta_row_merged;

  assign maint_access = maint_read | maint_write;

  // Constant slices and a way compare, as in the banks
  always_comb begin
    data_row_merged = data_row;
    for (int way = 0; way < DATA_WAYS; way++) begin
      if (maint_data_way == 3'(way)) begin
        data_row_merged[32 * way +: 32] = {4'd0, maint_data_tag};
      end
    end
    meta_row_merged = meta_row;
    for (int way = 0; way < META_WAYS; way++) begin
      if (maint_meta_way == 2'(way)) begin
        meta_row_merged[64 * way +: 64] = {20'd0, maint_meta_tag};
      end
    end
  end

  lsu_sram_64x256 u_dtag (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (lookup_data | (maint_access & maint_data)),
    .write_enable (maint_write & maint_data),
    .address      (maint_access ? maint_set : data_set),
    .write_data   (data_row_merged),
    .read_data    (data_row)
  );

  lsu_sram_64x256 u_mtag (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (lookup_meta | (maint_access & maint_meta)),
    .write_enable (maint_write & maint_meta),
    .address      (maint_access ? maint_set : meta_set),
    .write_data   (meta_row_merged),
    .read_data    (meta_row)
  );

  assign maint_data_row = data_row;
  assign maint_meta_row = meta_row;

  // ==========================================================================
  // Cycle 2 registers
  // ==========================================================================
  logic                           c2_lookup_data;
  logic                           c2_lookup_meta;
  logic [5:0]                     c2_data_set;
  logic [5:0]                     c2_meta_set;
  logic [DATA_TAG_BITS-1:0]       c2_data_tag;
  logic [META_TAG_BITS-1:0]       c2_meta_tag;
  logic [DATA_WAYS-1:0]           c2_data_ways;
  logic [META_WAYS-1:0]           c2_meta_ways;
  logic                           previous_evict_valid;
  logic                           previous_evict_meta;
  logic [5:0]                     previous_evict_set;
  logic [2:0]                     previous_evict_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_lookup_data       <= 1'b0;
      c2_lookup_meta       <= 1'b0;
      previous_evict_valid <= 1'b0;
    end else begin
      c2_lookup_data       <= lookup_data;
      c2_lookup_meta       <= lookup_meta;
      previous_evict_valid <= evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_data_set         <= data_set;
    c2_meta_set         <= meta_set;
    c2_data_tag         <= data_tag;
    c2_meta_tag         <= meta_tag;
    c2_data_ways        <= data_valid[data_set];
    c2_meta_ways        <= meta_valid[meta_set];
    previous_evict_meta <= evict_meta;
    previous_evict_set  <= evict_set;
    previous_evict_way  <= evict_way;
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  // A line dropped in this cycle or the last one may still read as valid,
  // since its valid bit was sampled in cycle 1, so its way is masked here.
  logic [DATA_WAYS-1:0] data_dropped;
  logic [META_WAYS-1:0] meta_dropped;
  logic [DATA_WAYS-1:0] data_match;
  logic [META_WAYS-1:0] meta_match;
  logic [2:0]           data_hit_way;
  logic [1:0]           meta_hit_way;

  always_comb begin
    for (int way = 0; way < DATA_WAYS; way++) begin
      data_dropped[way] = (evict_valid & ~evict_meta & (evict_set == c2_data_set) & (evict_way == 3'(way)))
                        | (previous_evict_valid & ~previous_evict_meta & (previous_evict_set == c2_data_set) & (previous_evict_way == 3'(way)));
      data_match[way]   = c2_data_ways[way] & ~data_dropped[way] & (data_row[32 * way +: DATA_TAG_BITS] == c2_data_tag);
    end
    for (int way = 0; way < META_WAYS; way++) begin
      meta_dropped[way] = (evict_valid & evict_meta & (evict_set == c2_meta_set) & (evict_way == 3'(way)))
                        | (previous_evict_valid & previous_evict_meta & (previous_evict_set == c2_meta_set) & (previous_evict_way == 3'(way)));
      meta_match[way]   = c2_meta_ways[way] & ~meta_dropped[way] & (meta_row[64 * way +: META_TAG_BITS] == c2_meta_tag);
    end
  end

  always_comb begin
    data_hit_way = '0;
    for (int way = DATA_WAYS - 1; way >= 0; way--) begin
      if (data_match[way]) begin
        data_hit_way = 3'(way);
      end
    end
    meta_hit_way = '0;
    for (int way = META_WAYS - 1; way >= 0; way--) begin
      if (meta_match[way]) begin
        meta_hit_way = 2'(way);
      end
    end
  end

  // The banks take the hit way one-hot, which shortens their select in the
  // cycle that also carries the way across the block. The store pipe reads
  // no data bank, and its ways go on to the store queue in binary.
  always_ff @(posedge clk) begin
    if (reset) begin
      c3_data_hit    <= 1'b0;
      c3_meta_hit    <= 1'b0;
      c3_meta_select <= '0;
    end else begin
      c3_data_hit    <= c2_lookup_data & |data_match;
      c3_meta_hit    <= c2_lookup_meta & |meta_match;
      c3_meta_select <= META_WAYS'(1) << meta_hit_way;
    end
  end

  if (STORE_PIPE) begin : g_store_ways
    always_ff @(posedge clk) begin
      if (reset) begin
        c3_data_way <= '0;
        c3_meta_way <= '0;
      end else begin
        c3_data_way <= data_hit_way;
        c3_meta_way <= meta_hit_way;
      end
    end

    assign c3_data_select = '0;
  end else begin : g_load_ways
    always_ff @(posedge clk) begin
      if (reset) begin
        c3_data_select <= '0;
      end else begin
        c3_data_select <= DATA_WAYS'(1) << data_hit_way;
      end
    end

    assign c3_data_way = '0;
    assign c3_meta_way = '0;
  end

endmodule
