// Two-flop synchronizer for single-bit levels that cross into the clk domain.
module sutton_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // SYNCHRONIZER FLOPS
  // No reset, so that a reset of the receiving side never makes a metastable first stage.
  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
