// Bank-side broadcast registers and the two-stage minimum over the merged lanes.
module sutton_merge #(
  parameter int MERGE_INPUTS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,     // crossbar bank_valid
  input  logic [7:0]       in_vertex,    // crossbar bank_vertex
  input  logic [7:0]       in_merge,     // crossbar bank_merge
  input  logic [7:0][31:0] in_distance,  // crossbar lane_distance
  output logic             out_valid,
  output logic [7:0]       out_vertex,
  output logic [31:0]      out_distance,
  output logic             busy,
  output logic             clock_request
);

  // X2 BROADCAST REGISTERS
  logic             near_valid;
  logic [7:0]       near_vertex;
  logic [7:0]       near_merge;
  logic [7:0][31:0] near_distance;

  always_ff @(posedge clk) begin
    if (reset) begin
      near_valid <= 1'b0;
      near_merge <= '0;
    end else begin
      near_valid <= in_valid;
      near_merge <= in_merge;
    end
  end

  always_ff @(posedge clk) begin
    near_vertex <= in_vertex;
    near_distance <= in_distance;
  end

  // MERGE WIDTH CHECK
  always_ff @(posedge clk) begin
    if (!reset && near_valid)
      assert (near_merge != 8'd0 && int'(near_merge[0]) + int'(near_merge[1]) + int'(near_merge[2]) + int'(near_merge[3])
              + int'(near_merge[4]) + int'(near_merge[5]) + int'(near_merge[6]) + int'(near_merge[7]) <= MERGE_INPUTS);
  end

  // M1 FIRST LEVEL
  // Lanes outside the merge vector enter as all ones, which never lowers the minimum.
  logic [7:0][31:0] masked;
  logic [3:0][31:0] pair_minimum;
  logic             first_valid;
  logic [7:0]       first_vertex;
  logic [3:0][31:0] first_distance;

  for (genvar lane = 0; lane < 8; lane++) begin : mask
    assign masked[lane] = near_distance[lane] | {32{~near_merge[lane]}};
  end

  for (genvar pair = 0; pair < 4; pair++) begin : level_one
    assign pair_minimum[pair] = (masked[2 * pair + 1] < masked[2 * pair]) ? masked[2 * pair + 1] : masked[2 * pair];
  end

  always_ff @(posedge clk) begin
    if (reset)
      first_valid <= 1'b0;
    else
      first_valid <= near_valid;
  end

  always_ff @(posedge clk) begin
    first_vertex <= near_vertex;
    first_distance <= pair_minimum;
  end

  // M2 SECOND AND THIRD LEVELS
  logic [1:0][31:0] quad_minimum;
  logic [31:0]      minimum;

  for (genvar quad = 0; quad < 2; quad++) begin : level_two
    assign quad_minimum[quad] = (first_distance[2 * quad + 1] < first_distance[2 * quad]) ? first_distance[2 * quad + 1] : first_distance[2 * quad];
  end

  assign minimum = (quad_minimum[1] < quad_minimum[0]) ? quad_minimum[1] : quad_minimum[0];

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= first_valid;
  end

  always_ff @(posedge clk) begin
    out_vertex <= first_vertex;
    out_distance <= minimum;
  end

  // CLOCK REQUEST
  assign busy = near_valid | first_valid | out_valid;
  assign clock_request = in_valid | busy;

endmodule
