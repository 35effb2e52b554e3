// ============================================================================
// lsu_sync.sv  --  multi-stage flip-flop synchronizer
// ============================================================================
module lsu_sync #(
  parameter int STAGES      = 3,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
