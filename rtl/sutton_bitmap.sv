// Active-vertex bitmap, one 256-bit slice per bank, each slice on its own gated clock.
module sutton_bitmap (
  input  logic [7:0]        slice_clk,      // gated, one per bank
  input  logic              reset,
  input  logic              clear_all,      // INIT
  input  logic [7:0]        set_valid,      // from bank b
  input  logic [7:0][7:0]   set_vertex,
  input  logic [7:0]        clear_bank,     // from the scanner, registered
  input  logic [7:0]        clear_row,
  output logic [7:0][255:0] active,
  output logic [7:0]        clock_request
);

  // ROW KEEP
  // A row is cleared in every slice at once, which is safe because the scanner clears it only
  // after its last beat has left. The bank mask only wakes the slices that hold a bit.
  // Reset and INIT fold into the same shared term to keep one gate per bit.
  logic         wipe;
  logic [255:0] keep;

  assign wipe = reset | clear_all;

  always_comb begin
    keep = {256{~wipe}};
    keep[clear_row] = ~wipe & ~|clear_bank;
  end

  // SLICES
  for (genvar b = 0; b < 8; b++) begin : g_slice
    logic [255:0] bits;
    logic [255:0] set_select;

    always_comb begin
      set_select = '0;
      set_select[set_vertex[b]] = set_valid[b] & ~wipe;
    end

    always_ff @(posedge slice_clk[b])
      bits <= (bits & keep) | set_select;

    assign active[b] = bits;
    assign clock_request[b] = set_valid[b] | clear_bank[b] | clear_all;
  end

endmodule
