// Lane-to-bank crossbar with a round-robin grant per bank and merging of equal heads.
module sutton_crossbar #(
  parameter int MERGE_INPUTS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       head_valid,
  input  logic [7:0][10:0] head_index,
  input  logic [7:0][31:0] head_distance,
  output logic [7:0]       head_pop,
  output logic [7:0][31:0] lane_distance,  // X1, every lane
  output logic [7:0]       bank_valid,     // X1
  output logic [7:0][7:0]  bank_vertex,    // X1, bank-local vertex
  output logic [7:0][7:0]  bank_merge,     // X1, lanes merged per bank
  output logic             busy,
  output logic             clock_request
);

  logic [7:0][7:0] request;        // [bank][lane]
  logic [7:0][7:0] eligible;       // [bank][lane], lanes above the last grant
  logic [7:0][7:0] eligible_next;
  logic [7:0][7:0] grant;          // [bank][lane]
  logic [7:0][7:0] same;           // [lane][other lane]
  logic [7:0][7:0] group;          // [granted lane][merged lane]
  logic [7:0][7:0] group_by_lane;  // [merged lane][granted lane]
  logic [7:0]      granted;
  logic [7:0]      bank_valid_next;
  logic [7:0][7:0] bank_merge_next;
  logic [7:0][7:0] bank_vertex_next;

  // REQUESTS PER BANK
  for (genvar bank = 0; bank < 8; bank++) begin : requests
    for (genvar lane = 0; lane < 8; lane++) begin : lanes
      assign request[bank][lane] = head_valid[lane] & (head_index[lane][2:0] == 3'(bank));
    end
  end

  // ROUND-ROBIN ARBITERS
  for (genvar bank = 0; bank < 8; bank++) begin : arbiter
    logic [7:0] masked;
    logic [7:0] masked_below;
    logic [7:0] request_below;
    logic [7:0] grant_below;

    assign masked = request[bank] & eligible[bank];
    assign masked_below[0] = 1'b0;
    assign request_below[0] = 1'b0;
    assign grant_below[0] = 1'b0;
    for (genvar lane = 1; lane < 8; lane++) begin : chain
      assign masked_below[lane] = masked_below[lane - 1] | masked[lane - 1];
      assign request_below[lane] = request_below[lane - 1] | request[bank][lane - 1];
      assign grant_below[lane] = grant_below[lane - 1] | grant[bank][lane - 1];
    end

    assign grant[bank] = |masked ? masked & ~masked_below : request[bank] & ~request_below;
    assign eligible_next[bank] = |request[bank] ? grant_below : eligible[bank];
  end

  assign granted = grant[0] | grant[1] | grant[2] | grant[3] | grant[4] | grant[5] | grant[6] | grant[7];

  // PAIRWISE HEAD MATCHES
  for (genvar lane = 0; lane < 8; lane++) begin : match_row
    assign same[lane][lane] = 1'b1;
    for (genvar other = lane + 1; other < 8; other++) begin : match_column
      assign same[lane][other] = head_index[lane] == head_index[other];
      assign same[other][lane] = same[lane][other];
    end
  end

  // MERGE GROUPS
  // A lane that wins its bank takes with it the following lanes, in round-robin order, whose
  // heads match its own, up to MERGE_INPUTS lanes in all. This is known before the grant.
  for (genvar lane = 0; lane < 8; lane++) begin : merge_group
    logic [7:1]      candidate;
    logic [7:1][2:0] ahead;  // candidates at earlier steps

    assign group[lane][lane] = 1'b1;
    for (genvar step = 1; step < 8; step++) begin : step_lane
      assign candidate[step] = head_valid[(lane + step) % 8] & same[lane][(lane + step) % 8];
      if (step == 1) begin : first
        assign ahead[step] = 3'd0;
      end else begin : later
        assign ahead[step] = ahead[step - 1] + {2'd0, candidate[step - 1]};
      end
      assign group[lane][(lane + step) % 8] = candidate[step] & (int'(ahead[step]) < MERGE_INPUTS - 1);
    end
  end

  // LANE POP
  for (genvar lane = 0; lane < 8; lane++) begin : pop
    for (genvar winner = 0; winner < 8; winner++) begin : transpose
      assign group_by_lane[lane][winner] = group[winner][lane];
    end
    assign head_pop[lane] = |(granted & group_by_lane[lane]);
  end

  // X1 NEXT STATE
  for (genvar bank = 0; bank < 8; bank++) begin : bank_next
    logic [7:0][7:0] vertex_chain;

    assign bank_valid_next[bank] = |request[bank];
    assign bank_merge_next[bank] = head_pop & request[bank];
    assign vertex_chain[0] = {8{grant[bank][0]}} & head_index[0][10:3];
    for (genvar lane = 1; lane < 8; lane++) begin : vertex_select
      assign vertex_chain[lane] = vertex_chain[lane - 1] | ({8{grant[bank][lane]}} & head_index[lane][10:3]);
    end
    assign bank_vertex_next[bank] = vertex_chain[7];
  end

  // X1 REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= '0;
      bank_merge <= '0;
      eligible <= '1;
    end else begin
      bank_valid <= bank_valid_next;
      bank_merge <= bank_merge_next;
      eligible <= eligible_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_distance <= head_distance;
    bank_vertex <= bank_vertex_next;
  end

  // CLOCK REQUEST
  assign busy = |bank_valid;
  assign clock_request = |head_valid | busy;

endmodule
