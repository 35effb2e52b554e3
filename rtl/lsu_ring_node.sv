// ============================================================================
// lsu_ring_node.sv  --  register ring node and ring registers
// ============================================================================
module lsu_ring_node (
  input  logic              ring_clk,
  input  logic              reset,

  // Ring in and out
  input  logic              ring_in_valid,
  input  logic              ring_in_write,
  input  logic [11:0]       ring_in_addr,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic              ring_out_write,
  output logic [11:0]       ring_out_addr,
  output logic [31:0]       ring_out_data,

  // Staged configuration and requests
  output logic              staged_check_enable,
  output logic [39:12]      staged_shadow_base,
  output logic [15:0]       staged_asid,
  output logic              commit_request,
  output logic              flush_request,
  output logic              flush_data,
  output logic [4:0]        fault_clear,

  // Active configuration, status and counters
  input  logic              active_check_enable,
  input  logic [39:12]      active_shadow_base,
  input  logic [15:0]       active_asid,
  input  logic              configured,
  input  logic              commit_busy,
  input  logic              flush_busy,
  input  logic [4:0][31:0]  fault_count
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [7:0]  ADDR_ID               = 8'h00;
  localparam logic [7:0]  ADDR_CTRL_STAGE       = 8'h04;
  localparam logic [7:0]  ADDR_BASE_STAGE       = 8'h08;
  localparam logic [7:0]  ADDR_ASID_STAGE       = 8'h0C;
  localparam logic [7:0]  ADDR_COMMIT           = 8'h10;
  localparam logic [7:0]  ADDR_FLUSH            = 8'h14;
  localparam logic [7:0]  ADDR_CTRL             = 8'h18;
  localparam logic [7:0]  ADDR_BASE             = 8'h1C;
  localparam logic [7:0]  ADDR_ASID             = 8'h20;
  localparam logic [7:0]  ADDR_STATUS           = 8'h24;
  localparam logic [7:0]  ADDR_FAULT_UNADDR     = 8'h28;
  localparam logic [7:0]  ADDR_FAULT_BOUNDS     = 8'h2C;
  localparam logic [7:0]  ADDR_FAULT_MISALIGN   = 8'h30;
  localparam logic [7:0]  ADDR_FAULT_BUS        = 8'h34;
  localparam logic [7:0]  ADDR_FAULT_ILLEGAL_OP = 8'h38;

  localparam logic [31:0] NODE_ID               = 32'h4C53_5501;

  // --------------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------------
  logic       arrive;
  logic       served;
  logic       served_write;
  logic       served_read;
  logic [7:0] offset;

  assign arrive       = ring_in_valid & ~reset;
  assign served       = arrive & (ring_in_addr[11:8] == 4'd0);
  assign served_write = served & ring_in_write;
  assign served_read  = served & ~ring_in_write;
  assign offset       = {ring_in_addr[7:2], 2'b00};

  // --------------------------------------------------------------------------
  // Staged registers
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      staged_check_enable <= 1'b1;
      staged_shadow_base  <= '0;
      staged_asid         <= '0;
    end else if (served_write) begin
      if (offset == ADDR_CTRL_STAGE) begin
        staged_check_enable <= ring_in_data[0];
      end
      if (offset == ADDR_BASE_STAGE) begin
        staged_shadow_base <= ring_in_data[27:0];
      end
      if (offset == ADDR_ASID_STAGE) begin
        staged_asid <= ring_in_data[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write requests to the crossing
  // --------------------------------------------------------------------------
  assign commit_request = served_write & (offset == ADDR_COMMIT) & ring_in_data[0];
  assign flush_request  = served_write & (offset == ADDR_FLUSH) & ring_in_data[0];
  assign flush_data     = ring_in_data[1];

  assign fault_clear[0] = served_write & (offset == ADDR_FAULT_UNADDR);
  assign fault_clear[1] = served_write & (offset == ADDR_FAULT_BOUNDS);
  assign fault_clear[2] = served_write & (offset == ADDR_FAULT_MISALIGN);
  assign fault_clear[3] = served_write & (offset == ADDR_FAULT_BUS);
  assign fault_clear[4] = served_write & (offset == ADDR_FAULT_ILLEGAL_OP);

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (offset)
      ADDR_ID:               read_value = NODE_ID;
      ADDR_CTRL_STAGE:       read_value = {31'd0, staged_check_enable};
      ADDR_BASE_STAGE:       read_value = {4'd0, staged_shadow_base};
      ADDR_ASID_STAGE:       read_value = {16'd0, staged_asid};
      ADDR_COMMIT:           read_value = {31'd0, commit_busy};
      ADDR_FLUSH:            read_value = {31'd0, flush_busy};
      ADDR_CTRL:             read_value = {31'd0, active_check_enable};
      ADDR_BASE:             read_value = {4'd0, active_shadow_base};
      ADDR_ASID:             read_value = {16'd0, active_asid};
      ADDR_STATUS:           read_value = {29'd0, flush_busy, commit_busy, configured};
      ADDR_FAULT_UNADDR:     read_value = fault_count[0];
      ADDR_FAULT_BOUNDS:     read_value = fault_count[1];
      ADDR_FAULT_MISALIGN:   read_value = fault_count[2];
      ADDR_FAULT_BUS:        read_value = fault_count[3];
      ADDR_FAULT_ILLEGAL_OP: read_value = fault_count[4];
      default:               read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Forward with the hop count decremented
  // --------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= arrive;
    ring_out_write <= ring_in_write;
    ring_out_addr  <= {ring_in_addr[11:8] - 4'd1, ring_in_addr[7:0]};
    ring_out_data  <= served_read ? read_value : ring_in_data;
  end

endmodule
