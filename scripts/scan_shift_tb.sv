`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int MAX_FLOPS = 4096;
  localparam int MARGIN = 64;           // bits compared beyond the longest chain
  localparam int SEARCH = 32;           // lengths tried around the expected one on a mismatch

  // CLOCKS
  // Both clocks shift at 100 MHz. Chain 15 is on reg_clk, offset so that no edges meet.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #5.0 clk = ~clk;
  initial begin
    #2.5;
    forever #5.0 reg_clk = ~reg_clk;
  end

  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [3:0]  front_valid;
  logic [127:0] front_vertex;
  logic [127:0] front_distance;
  logic [7:0]  upd_ready;
  logic        round_start_ready;
  logic        round_end_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Functional inputs are held quiet; scan_en selects the scan input of every flop and opens
  // every clock gate.
  sutton_rlx dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .upd_valid         (8'h00),
    .upd_ready         (upd_ready),
    .upd_vertex        (256'd0),
    .upd_distance      (256'd0),
    .front_valid       (front_valid),
    .front_ready       (4'h0),
    .front_vertex      (front_vertex),
    .front_distance    (front_distance),
    .round_start_valid (1'b0),
    .round_start_ready (round_start_ready),
    .round_end_valid   (1'b0),
    .round_end_ready   (round_end_ready),
    .reg_clk           (reg_clk),
    .reg_rst_n         (1'b1),
    .reg_req           (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (16'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // EXPECTED CHAINS
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int longest;

  initial begin
    string chain_file;
    int handle;
    int index;
    int flops;
    int inverters;
    int fields;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN_SHIFT FAIL no +chains file");
      $finish;
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("SCAN_SHIFT FAIL cannot read %s", chain_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      expected_length[chain] = -1;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", index, flops, inverters);
      if (fields != 3 || index < 0 || index >= CHAINS || flops < 1 || flops > MAX_FLOPS) begin
        $display("SCAN_SHIFT FAIL unreadable line in %s", chain_file);
        $finish;
      end
      expected_length[index] = flops;
      // Every SDFH inverts, and nothing else on a chain may.
      expected_parity[index] = flops % 2;
    end
    $fclose(handle);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (expected_length[chain] < 0) begin
        $display("SCAN_SHIFT FAIL chain %0d missing from %s", chain, chain_file);
        $finish;
      end
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
  end

  // PATTERN AND CAPTURE
  // A chain's scan_in takes its own pseudo-random bit before each rising edge of its clock,
  // and scan_out is sampled at the following falling edge.
  bit sent [CHAINS][MAX_FLOPS + MARGIN];
  logic received [CHAINS][MAX_FLOPS + MARGIN];
  int core_edges = 0;
  int port_edges = 0;
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] = state[chain] * 32'd1664525 + 32'd1013904223;
    return state[chain][31];
  endfunction

  task automatic drive(int chain, int edge_index);
    sent[chain][edge_index] = next_bit(chain);
    scan_in[chain] = sent[chain][edge_index];
  endtask

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h1234_5678 + 32'(chain) * 32'h9E37_79B9;
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      drive(chain, 0);
  end

  always @(negedge clk) begin
    if (core_edges > 0 && core_edges <= longest + MARGIN) begin
      for (int chain = 0; chain < CHAINS - 1; chain++) begin
        received[chain][core_edges - 1] = scan_out[chain];
        drive(chain, core_edges);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (port_edges > 0 && port_edges <= longest + MARGIN) begin
      received[CHAINS - 1][port_edges - 1] = scan_out[CHAINS - 1];
      drive(CHAINS - 1, port_edges);
    end
  end

  always @(posedge clk) core_edges++;
  always @(posedge reg_clk) port_edges++;

  // CHECK
  // After edge j, flop m of a chain holds the bit sent before edge j-m+1, so scan_out after
  // edge j is the bit sent before edge j-length+1, inverted when the parity is odd.
  function automatic int mismatches(int chain, int length, int parity, int edges);
    int count;
    count = 0;
    for (int edge_index = length - 1; edge_index < edges; edge_index++)
      if (received[chain][edge_index] !== (sent[chain][edge_index - length + 1] ^ parity[0]))
        count++;
    return count;
  endfunction

  initial begin
    int failed;
    int edges;
    int found_length;
    int found_parity;
    string summary;
    wait (longest > 0);
    wait (core_edges > longest + MARGIN && port_edges > longest + MARGIN);
    #1;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      edges = expected_length[chain] + MARGIN;
      if (mismatches(chain, expected_length[chain], expected_parity[chain], edges) == 0) begin
        $display("chain %2d  %4d flops, %s  shifts", chain, expected_length[chain],
                 expected_parity[chain] ? "inverting" : "true     ");
        continue;
      end
      failed++;
      found_length = -1;
      found_parity = -1;
      for (int length = expected_length[chain] - SEARCH; length <= expected_length[chain] + SEARCH; length++)
        for (int parity = 0; parity < 2; parity++)
          if (length >= 1 && found_length < 0 && mismatches(chain, length, parity, edges) == 0) begin
            found_length = length;
            found_parity = parity;
          end
      if (found_length < 0)
        summary = "no shift found (broken chain or unknown output)";
      else if (found_length != expected_length[chain])
        summary = $sformatf("shifts through %0d flops", found_length);
      else
        summary = "right length, wrong inversion";
      $display("chain %2d  %4d flops expected, %s  %s", chain, expected_length[chain],
               expected_parity[chain] ? "inverting" : "true     ", summary);
    end
    if (failed == 0)
      $display("SCAN_SHIFT PASS %0d chains shift, longest %0d flops", CHAINS, longest);
    else
      $display("SCAN_SHIFT FAIL %0d of %0d chains do not shift as traced", failed, CHAINS);
    $finish;
  end
endmodule
