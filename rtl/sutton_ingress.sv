// One update lane: skid register at the west edge, ownership check and lane head.
module sutton_ingress (
  input  logic        clk,            // free running
  input  logic        lane_clk,       // gated, lane pair
  input  logic        reset,
  input  logic        accept,         // ready in the next cycle
  input  logic        keep,           // RELAX at this edge
  input  logic [20:0] vertex_base,
  input  logic [11:0] vertex_count,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [31:0] upd_vertex,
  input  logic [31:0] upd_distance,
  output logic        head_valid,
  output logic [10:0] head_index,
  output logic [31:0] head_distance,
  input  logic        head_pop,
  output logic        misrouted,
  output logic        dropped,
  output logic        busy,
  output logic        clock_request
);

  // SKID REGISTER
  logic [1:0]       slot_valid;
  logic [1:0]       slot_valid_next;
  logic [1:0][31:0] slot_vertex;
  logic [1:0][31:0] slot_distance;
  logic             write_slot;
  logic             read_slot;

  logic transfer;
  logic push;

  assign transfer = upd_valid & upd_ready;
  assign push = transfer & keep;

  // OWNERSHIP CHECK
  logic [31:0] oldest_vertex;
  logic [31:0] oldest_distance;
  logic        oldest_valid;
  logic        owned;
  logic        head_free;
  logic        pull;

  assign oldest_vertex = slot_vertex[read_slot];
  assign oldest_distance = slot_distance[read_slot];
  assign oldest_valid = slot_valid[read_slot];
  assign owned = (oldest_vertex[31:11] == vertex_base) & ({1'b0, oldest_vertex[10:0]} < vertex_count);

  // A misrouted entry leaves the skid register even when the head is blocked.
  assign head_free = ~head_valid | head_pop;
  assign pull = oldest_valid & (head_free | ~owned);

  always_comb begin
    slot_valid_next = slot_valid;
    if (pull)
      slot_valid_next[read_slot] = 1'b0;
    if (push)
      slot_valid_next[write_slot] = 1'b1;
  end

  // LANE STATE
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      if (push)
        write_slot <= ~write_slot;
      if (pull)
        read_slot <= ~read_slot;
      if (head_free)
        head_valid <= oldest_valid & owned;
    end
  end

  // LANE DATA
  always_ff @(posedge lane_clk) begin
    if (push) begin
      slot_vertex[write_slot] <= upd_vertex;
      slot_distance[write_slot] <= upd_distance;
    end
    if (head_free) begin
      head_index <= oldest_vertex[10:0];
      head_distance <= oldest_distance;
    end
  end

  // READY AND EVENT PULSES
  // These stay on the free-running clock, so that upd_ready follows the phase and drops in
  // IDLE are counted while the lane clock is stopped.
  always_ff @(posedge clk) begin
    if (reset) begin
      upd_ready <= 1'b0;
      misrouted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      upd_ready <= accept & ~&slot_valid_next;
      misrouted <= pull & ~owned;
      dropped <= transfer & ~keep;
    end
  end

  // CLOCK REQUEST
  assign busy = |slot_valid | head_valid;
  assign clock_request = (upd_ready & keep) | busy;

endmodule
