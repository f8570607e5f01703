// Register block in the clk domain: core side of the register handshake, registers and counters.
module sutton_regs (
  input  logic        clk,
  input  logic        reset,

  // REGISTER HANDSHAKE
  input  logic        request_level,       // from reg_clk, asynchronous
  input  logic        request_write,       // stable while request_level is high
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_level,
  output logic [31:0] read_data,

  // ROUND CONTROL
  input  logic [2:0]  phase,
  input  logic        round_started,
  input  logic        round_completed,
  input  logic        end_without_start,
  input  logic        init_ignored,
  input  logic        init_done,
  output logic        init_request,        // one-cycle pulse

  // EVENTS
  input  logic [7:0]  misrouted,           // one pulse per lane
  input  logic [7:0]  dropped,
  input  logic [2:0]  emitted,             // frontier entries, 0 to 4

  // SETTINGS
  output logic [20:0] vertex_base,
  output logic [11:0] vertex_count
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] VERTEX_BASE_ADDRESS = 16'h000C;
  localparam logic [15:0] VERTEX_COUNT_ADDRESS = 16'h0010;
  localparam logic [15:0] ROUND_ADDRESS = 16'h0014;
  localparam logic [15:0] CHANGED_COUNT_ADDRESS = 16'h0018;
  localparam logic [15:0] MISROUTED_COUNT_ADDRESS = 16'h001C;
  localparam logic [15:0] DROPPED_COUNT_ADDRESS = 16'h0020;
  localparam logic [31:0] IDENTIFIER = 32'h524C_5802;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  sutton_sync request_synchronizer (
    .clk      (clk),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // ACCESS HOLD-OFF
  // At power-up the front end's request level and fields are unknown until its own reset acts,
  // up to three reg_clk cycles in, which can be after the core's reset has ended. The core
  // therefore serves no request for 63 clk cycles after its reset.
  logic [5:0] holdoff_count;
  logic       holdoff;

  always_ff @(posedge clk) begin
    if (reset)
      holdoff_count <= '1;
    else if (holdoff)
      holdoff_count <= holdoff_count - 6'd1;
  end

  assign holdoff = |holdoff_count;

  // ACCESS STROBE
  // A request that arrives during a core reset or its hold-off waits, and is served after it.
  logic access;
  logic write_access;

  assign access = request_sync & ~acknowledge_level & ~reset & ~holdoff;
  assign write_access = access & request_write;

  // ACKNOWLEDGE LEVEL
  // No reset: the level and the read data follow the request only, so that an access
  // acknowledged before a core reset still completes with its data.
  always_ff @(posedge clk) begin
    if (~request_sync)
      acknowledge_level <= 1'b0;
    else if (access)
      acknowledge_level <= 1'b1;
  end

  // WRITE DECODE
  logic in_idle;
  logic control_write;
  logic clear;
  logic base_write;
  logic count_write;
  logic round_write;

  assign in_idle = phase == 3'd0;
  assign control_write = write_access & (request_address == CONTROL_ADDRESS);
  assign clear = control_write & request_data[1];
  assign base_write = write_access & in_idle & (request_address == VERTEX_BASE_ADDRESS);
  assign count_write = write_access & in_idle & (request_address == VERTEX_COUNT_ADDRESS);
  assign round_write = write_access & (request_address == ROUND_ADDRESS);

  // SETTINGS
  logic [31:0] round_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      vertex_base <= '0;
      vertex_count <= 12'd2048;
      round_number <= '0;
      init_request <= 1'b0;
    end else begin
      init_request <= control_write & request_data[0];
      if (base_write)
        vertex_base <= request_data[31:11];
      if (count_write)
        vertex_count <= request_data[11:0];
      if (round_write)
        round_number <= request_data;
      else if (round_completed)
        round_number <= round_number + 32'd1;
    end
  end

  // EVENT SUMS
  // Lane pulses are summed in one cycle and added in the next, so that the 32-bit adders
  // have the whole cycle. A CLEAR drops the sum that is added at its edge.
  logic [3:0] misrouted_sum;
  logic [3:0] dropped_sum;
  logic [2:0] emitted_sum;
  logic       misrouted_any;
  logic       dropped_any;
  logic [3:0] misrouted_total;
  logic [3:0] dropped_total;

  always_comb begin
    misrouted_total = '0;
    dropped_total = '0;
    for (int lane = 0; lane < 8; lane++) begin
      misrouted_total = misrouted_total + 4'(misrouted[lane]);
      dropped_total = dropped_total + 4'(dropped[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      misrouted_sum <= '0;
      dropped_sum <= '0;
      emitted_sum <= '0;
      misrouted_any <= 1'b0;
      dropped_any <= 1'b0;
    end else begin
      misrouted_sum <= misrouted_total;
      dropped_sum <= dropped_total;
      emitted_sum <= emitted;
      misrouted_any <= |misrouted;
      dropped_any <= |dropped;
    end
  end

  // COUNTERS
  // The event counters saturate: an edge whose sum would pass 0xFFFFFFFF leaves 0xFFFFFFFF,
  // which holds until CLEAR.
  logic [31:0] misrouted_count;
  logic [31:0] dropped_count;
  logic [11:0] changed_count;
  logic [32:0] misrouted_next;
  logic [32:0] dropped_next;

  assign misrouted_next = {1'b0, misrouted_count} + 33'(misrouted_sum);
  assign dropped_next = {1'b0, dropped_count} + 33'(dropped_sum);

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      misrouted_count <= '0;
      dropped_count <= '0;
    end else begin
      misrouted_count <= misrouted_next[32] ? '1 : misrouted_next[31:0];
      dropped_count <= dropped_next[32] ? '1 : dropped_next[31:0];
    end
  end

  // Either counter at its limit, read as STATUS bit 9; not a register.
  logic saturated;

  assign saturated = (&misrouted_count) | (&dropped_count);

  always_ff @(posedge clk) begin
    if (reset | round_started | end_without_start)
      changed_count <= '0;
    else
      changed_count <= changed_count + 12'(emitted_sum);
  end

  // STATUS FLAGS
  logic misrouted_seen;
  logic dropped_seen;
  logic end_without_start_seen;
  logic init_ignored_seen;
  logic init_needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      misrouted_seen <= 1'b0;
      dropped_seen <= 1'b0;
      end_without_start_seen <= 1'b0;
      init_ignored_seen <= 1'b0;
      init_needed <= 1'b1;
    end else begin
      if (clear) begin
        misrouted_seen <= 1'b0;
        dropped_seen <= 1'b0;
        end_without_start_seen <= 1'b0;
        init_ignored_seen <= 1'b0;
      end else begin
        if (misrouted_any)
          misrouted_seen <= 1'b1;
        if (dropped_any)
          dropped_seen <= 1'b1;
        if (end_without_start)
          end_without_start_seen <= 1'b1;
        if (init_ignored)
          init_ignored_seen <= 1'b1;
      end
      if (init_done)
        init_needed <= 1'b0;
    end
  end

  // READ MULTIPLEXER
  logic [31:0] status;
  logic [31:0] selected;

  assign status = {22'd0, saturated, init_needed, init_ignored_seen, end_without_start_seen,
                   dropped_seen, misrouted_seen, phase == 3'd4, phase};

  always_comb begin
    case (request_address)
      ID_ADDRESS: selected = IDENTIFIER;
      STATUS_ADDRESS: selected = status;
      VERTEX_BASE_ADDRESS: selected = {vertex_base, 11'd0};
      VERTEX_COUNT_ADDRESS: selected = {20'd0, vertex_count};
      ROUND_ADDRESS: selected = round_number;
      CHANGED_COUNT_ADDRESS: selected = {20'd0, changed_count};
      MISROUTED_COUNT_ADDRESS: selected = misrouted_count;
      DROPPED_COUNT_ADDRESS: selected = dropped_count;
      default: selected = '0;
    endcase
  end

  // READ DATA REGISTER
  // No reset, like the acknowledge level. Writes return zero.
  always_ff @(posedge clk) begin
    if (access)
      read_data <= request_write ? 32'd0 : selected;
  end

endmodule
