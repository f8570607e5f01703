`timescale 1ns / 1ps

module sutton_regs_b0_tb #(
  parameter bit STEPPING_B1 = 1'b0         // CLEAR keeps the events of its edge, ID 0x524C5803
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] CHANGED_COUNT_ADDRESS = 16'h0018;
  localparam logic [15:0] MISROUTED_COUNT_ADDRESS = 16'h001C;
  localparam logic [15:0] DROPPED_COUNT_ADDRESS = 16'h0020;
  localparam logic [31:0] IDENTIFIER = STEPPING_B1 ? 32'h524C_5803 : 32'h524C_5802;
  localparam logic [31:0] LIMIT = 32'hFFFF_FFFF;
  localparam int SATURATED_BIT = 9;
  localparam int ACCESS_TIMEOUT = 20;       // clk cycles to an acknowledge edge
  localparam int HOLDOFF_CYCLES = 63;       // clk cycles without an access after a core reset
  localparam longint WATCHDOG_CYCLES = 200000;

  // CLOCK AND DUT
  logic        clk;
  logic        reset;
  logic        request_level;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge_level;
  logic [31:0] read_data;
  logic [7:0]  misrouted;
  logic [7:0]  dropped;
  logic        end_without_start;
  logic        init_ignored;
  logic [2:0]  emitted;
  logic        init_request;
  logic [20:0] vertex_base;
  logic [11:0] vertex_count;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  sutton_regs dut (
    .clk               (clk),
    .reset             (reset),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .phase             (3'd0),
    .round_started     (1'b0),
    .round_completed   (1'b0),
    .end_without_start (end_without_start),
    .init_ignored      (init_ignored),
    .init_done         (1'b0),
    .init_request      (init_request),
    .misrouted         (misrouted),
    .dropped           (dropped),
    .emitted           (emitted),
    .vertex_base       (vertex_base),
    .vertex_count      (vertex_count)
  );

  // FAILURE
  int reads_checked;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // REFERENCE MODEL
  // Counts follow the lanes by two edges. A CLEAR is applied at the negative edge after the
  // edge at which its acknowledge rises, and replaces the count that edge computed. The flags,
  // CHANGED_COUNT and the events of each edge are checked on B1 only.
  typedef struct packed {
    logic [3:0] misrouted;                  // sums added at the edge
    logic [3:0] dropped;
    logic       end_without_start;          // inputs sampled at the edge
    logic       init_ignored;
  } edge_events;

  longint      cycle;
  logic [3:0]  model_misrouted_sum;
  logic [3:0]  model_dropped_sum;
  logic [31:0] model_misrouted;
  logic [31:0] model_dropped;
  logic [31:0] before_misrouted;            // value before the latest edge
  logic [31:0] before_dropped;
  longint      misrouted_limit_cycle;       // latest edge that reached the limit from below
  longint      dropped_limit_cycle;
  edge_events  added;                       // events of the latest edge
  edge_events  cleared;                     // events of the latest CLEAR's edge
  logic [3:0]  model_flags;                 // STATUS bits 7 to 4
  logic        model_init_needed;
  logic [2:0]  model_emitted_sum;
  logic [11:0] model_changed;
  logic [31:0] before_status;
  logic [11:0] before_changed;
  int          holdoff_left;                // edges still without an access
  logic        access_blocked;              // latest edge in a core reset or its hold-off
  longint      first_service_cycle;         // first edge that may serve a request

  function automatic logic [31:0] saturate(input logic [31:0] count, input logic [3:0] sum);
    logic [32:0] total;
    total = {1'b0, count} + 33'(sum);
    return total[32] ? LIMIT : total[31:0];
  endfunction

  function automatic logic [31:0] status_of(input logic [31:0] misrouted_count,
                                            input logic [31:0] dropped_count);
    return {22'd0, (misrouted_count == LIMIT) | (dropped_count == LIMIT), 9'd0};
  endfunction

  function automatic logic [3:0] flags_of(input edge_events events);
    return {events.init_ignored, events.end_without_start, events.dropped != 0,
            events.misrouted != 0};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    before_misrouted = model_misrouted;
    before_dropped = model_dropped;
    before_status = status_of(model_misrouted, model_dropped) |
                    {23'd0, model_init_needed, model_flags, 4'd0};
    before_changed = model_changed;
    access_blocked = reset || holdoff_left != 0;
    if (reset) begin
      holdoff_left = HOLDOFF_CYCLES;
      first_service_cycle = cycle + 2 + HOLDOFF_CYCLES;
    end else if (holdoff_left != 0) begin
      holdoff_left--;
    end
    if (reset) begin
      model_misrouted = '0;
      model_dropped = '0;
      model_misrouted_sum = '0;
      model_dropped_sum = '0;
      added = '0;
      model_flags = '0;
      model_init_needed = 1'b1;
      model_emitted_sum = '0;
      model_changed = '0;
    end else begin
      added = {model_misrouted_sum, model_dropped_sum, end_without_start, init_ignored};
      model_flags = model_flags | flags_of(added);
      model_changed = end_without_start ? '0 : model_changed + 12'(model_emitted_sum);
      model_emitted_sum = emitted;
      model_misrouted = saturate(model_misrouted, model_misrouted_sum);
      model_dropped = saturate(model_dropped, model_dropped_sum);
      if (before_misrouted != LIMIT && model_misrouted == LIMIT)
        misrouted_limit_cycle = cycle + 1;
      if (before_dropped != LIMIT && model_dropped == LIMIT)
        dropped_limit_cycle = cycle + 1;
      model_misrouted_sum = 4'($countones(misrouted));
      model_dropped_sum = 4'($countones(dropped));
    end
  end

  // ACCESS MONITOR
  // The edge at which acknowledge_level rises is the access edge. It must lie outside a core
  // reset and its hold-off, and its read data must be the register as it was before that edge.
  logic        acknowledge_seen;
  longint      access_cycle;
  logic [31:0] expected_data;

  always @(negedge clk) begin
    string kind;
    if (acknowledge_level && !acknowledge_seen) begin
      access_cycle = cycle;
      if (access_blocked)
        fail($sformatf("access at edge %0d inside a core reset or its hold-off, first allowed edge %0d",
                       cycle, first_service_cycle));
      kind = "read";
      if (request_write) begin
        kind = "write";
        expected_data = '0;
        if (request_address == CONTROL_ADDRESS && request_data[1]) begin
          cleared = added;
          model_misrouted = STEPPING_B1 ? 32'(added.misrouted) : '0;
          model_dropped = STEPPING_B1 ? 32'(added.dropped) : '0;
          model_flags = STEPPING_B1 ? flags_of(added) : '0;
        end
      end else begin
        case (request_address)
          ID_ADDRESS: expected_data = IDENTIFIER;
          MISROUTED_COUNT_ADDRESS: expected_data = before_misrouted;
          DROPPED_COUNT_ADDRESS: expected_data = before_dropped;
          CHANGED_COUNT_ADDRESS: expected_data = STEPPING_B1 ? 32'(before_changed) : 'x;
          default: expected_data = 'x;
        endcase
      end

      // STATUS is compared on bit 9 and the unused bits above it, and on B1 as a whole
      if (!request_write && request_address == STATUS_ADDRESS) begin
        if (STEPPING_B1 && read_data !== before_status)
          fail($sformatf("STATUS read 0x%08h at edge %0d, expected 0x%08h", read_data, cycle,
                         before_status));
        if (read_data[31:SATURATED_BIT] != 23'(status_of(before_misrouted, before_dropped) >> SATURATED_BIT))
          fail($sformatf("STATUS read 0x%08h at edge %0d, bit 9 expected %0b (MISROUTED_COUNT 0x%08h, DROPPED_COUNT 0x%08h before the edge)",
                         read_data, cycle, (before_misrouted == LIMIT) | (before_dropped == LIMIT),
                         before_misrouted, before_dropped));
        reads_checked++;
      end else if (!$isunknown(expected_data)) begin
        if (read_data !== expected_data)
          fail($sformatf("%s of 0x%04h at edge %0d returned 0x%08h, expected 0x%08h",
                         kind, request_address, cycle, read_data, expected_data));
        reads_checked++;
      end
    end
    acknowledge_seen = acknowledge_level;
  end

  // WATCHDOG
  initial begin
    #(real'(WATCHDOG_CYCLES));
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
  end

  // HANDSHAKE
  // The request rises just after the next edge, so that its access edge is the third edge
  // after that one, or the first edge after a hold-off that it meets. Edges in a core reset or
  // a hold-off do not count against the timeout.
  longint request_cycle;                    // edge of the latest request, as the monitor counts

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(posedge clk);
    request_write <= write;
    request_address <= address;
    request_data <= data;
    request_level <= 1'b1;
    @(negedge clk);
    request_cycle = cycle;
    waited = 1;
    while (!acknowledge_level) begin
      @(negedge clk);
      if (!access_blocked)
        waited++;
      if (waited > ACCESS_TIMEOUT)
        fail($sformatf("no acknowledge for address 0x%04h", address));
    end
    result = read_data;
    @(posedge clk);
    request_level <= 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > ACCESS_TIMEOUT)
        fail($sformatf("acknowledge for address 0x%04h stays high", address));
    end while (acknowledge_level);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] result);
    access(1'b0, address, '0, result);
  endtask

  task automatic clear();
    logic [31:0] ignored;
    access(1'b1, CONTROL_ADDRESS, 32'h2, ignored);
  endtask

  // LANE PULSES
  // Events rise after the next edge and fall after the one that samples them, so that they
  // are added at the edge after that.
  int rotation;

  function automatic logic [7:0] lanes(input int events);
    logic [15:0] pattern;
    pattern = 16'((1 << events) - 1) << (rotation % 8);
    return pattern[7:0] | pattern[15:8];
  endfunction

  task automatic pulse(input int misrouted_events, input int dropped_events);
    @(posedge clk);
    misrouted <= lanes(misrouted_events);
    dropped <= lanes(dropped_events);
    rotation++;
    @(posedge clk);
    misrouted <= '0;
    dropped <= '0;
  endtask

  task automatic settle();
    repeat (3) @(posedge clk);
  endtask

  // PRESET
  // Writes the counters inside the DUT between edges, with no events in flight, so that the
  // limit is a few events away instead of 2^29 cycles.
  task automatic preset(input logic [31:0] misrouted_count, input logic [31:0] dropped_count);
    settle();
    @(negedge clk);
    dut.misrouted_count = misrouted_count;
    dut.dropped_count = dropped_count;
    model_misrouted = misrouted_count;
    model_dropped = dropped_count;
    @(posedge clk);
  endtask

  // CHECKS
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] result;
    read(address, result);
    if (result !== expected)
      fail($sformatf("%s: address 0x%04h read 0x%08h, expected 0x%08h", what, address, result,
                     expected));
  endtask

  task automatic expect_saturated(input logic expected, input string what);
    logic [31:0] result;
    read(STATUS_ADDRESS, result);
    if (result[SATURATED_BIT] !== expected)
      fail($sformatf("%s: STATUS 0x%08h, bit 9 expected %0b", what, result, expected));
  endtask

  function automatic logic [31:0] add_limited(input logic [31:0] count, input longint events);
    longint total;
    total = longint'(count) + events;
    return total > longint'(LIMIT) ? LIMIT : 32'(total);
  endfunction

  // CROSSING THE LIMIT
  // One counter runs from a preset below the limit in steps of 1 to 8 events, and every value
  // is read, with the other counter idle at a value of its own.
  task automatic cross_limit(input bit on_dropped, input int events, input int distance);
    logic [31:0] start;
    logic [31:0] expected;
    logic [31:0] other;
    logic [15:0] address;
    logic [15:0] other_address;
    string what;
    start = LIMIT - 32'(distance);
    other = 32'h0000_1000 + 32'(events);
    address = on_dropped ? DROPPED_COUNT_ADDRESS : MISROUTED_COUNT_ADDRESS;
    other_address = on_dropped ? MISROUTED_COUNT_ADDRESS : DROPPED_COUNT_ADDRESS;
    what = $sformatf("%s from 0x%08h by %0d", on_dropped ? "DROPPED_COUNT" : "MISROUTED_COUNT",
                     start, events);
    if (on_dropped)
      preset(other, start);
    else
      preset(start, other);
    expected = start;
    expect_read(address, expected, what);
    expect_saturated(1'b0, {what, ", below the limit"});
    for (int step = 0; step < distance / events + 3; step++) begin
      if (on_dropped)
        pulse(0, events);
      else
        pulse(events, 0);
      settle();
      expected = add_limited(expected, longint'(events));
      expect_read(address, expected, $sformatf("%s, step %0d", what, step + 1));
      expect_saturated(expected == LIMIT, $sformatf("%s, step %0d", what, step + 1));
    end
    if (expected != LIMIT)
      fail($sformatf("%s: the sequence ended below the limit", what));
    expect_read(other_address, other, {what, ", other counter"});
  endtask

  // HOLD
  // Further events, single and back to back at full rate, leave the limit in place.
  task automatic hold(input bit on_dropped);
    logic [15:0] address;
    string what;
    address = on_dropped ? DROPPED_COUNT_ADDRESS : MISROUTED_COUNT_ADDRESS;
    what = on_dropped ? "DROPPED_COUNT hold" : "MISROUTED_COUNT hold";
    for (int events = 1; events <= 8; events++) begin
      if (on_dropped)
        pulse(0, events);
      else
        pulse(events, 0);
      settle();
      expect_read(address, LIMIT, $sformatf("%s after %0d more", what, events));
    end
    @(posedge clk);
    if (on_dropped)
      dropped <= 8'hFF;
    else
      misrouted <= 8'hFF;
    repeat (40) @(posedge clk);
    misrouted <= '0;
    dropped <= '0;
    settle();
    expect_read(address, LIMIT, {what, " after 40 cycles of 8"});
    expect_saturated(1'b1, what);
  endtask

  // FULL RATE ACROSS THE LIMIT
  // Events arrive every cycle while reads are in flight; the monitor checks each read against
  // the model.
  task automatic full_rate(input int misrouted_events, input int dropped_events);
    logic [31:0] result;
    preset(LIMIT - 32'(6 * misrouted_events + 1), LIMIT - 32'(9 * dropped_events + 2));
    fork
      begin
        @(posedge clk);
        misrouted <= lanes(misrouted_events);
        dropped <= lanes(dropped_events);
        repeat (24) @(posedge clk);
        misrouted <= '0;
        dropped <= '0;
      end
      begin
        for (int index = 0; index < 4; index++) begin
          read(MISROUTED_COUNT_ADDRESS, result);
          read(DROPPED_COUNT_ADDRESS, result);
          read(STATUS_ADDRESS, result);
        end
      end
    join
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, LIMIT, "MISROUTED_COUNT after full rate");
    expect_read(DROPPED_COUNT_ADDRESS, LIMIT, "DROPPED_COUNT after full rate");
  endtask

  // ACCESS AT THE SATURATING EDGE
  // The request and the events are started together, so that the events are added at the
  // access edge. The monitor's cycle numbers show that they met.
  task automatic access_at_limit(input bit on_dropped, input logic write,
                                 input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] result);
    longint limit_cycle;
    fork
      access(write, address, data, result);
      begin
        @(posedge clk);
        if (on_dropped)
          pulse(0, 5);
        else
          pulse(5, 0);
      end
    join
    limit_cycle = on_dropped ? dropped_limit_cycle : misrouted_limit_cycle;
    if (limit_cycle != access_cycle)
      fail($sformatf("access edge %0d did not meet the saturating edge %0d", access_cycle,
                     limit_cycle));
  endtask

  task automatic read_at_limit(input bit on_dropped);
    logic [31:0] result;
    logic [15:0] address;
    string what;
    address = on_dropped ? DROPPED_COUNT_ADDRESS : MISROUTED_COUNT_ADDRESS;
    what = on_dropped ? "DROPPED_COUNT" : "MISROUTED_COUNT";

    // counter read
    if (on_dropped)
      preset(32'h0000_0007, LIMIT - 32'd3);
    else
      preset(LIMIT - 32'd3, 32'h0000_0007);
    access_at_limit(on_dropped, 1'b0, address, '0, result);
    if (result !== LIMIT - 32'd3)
      fail($sformatf("%s read at its saturating edge returned 0x%08h, expected 0x%08h", what,
                     result, LIMIT - 32'd3));
    expect_read(address, LIMIT, {what, " after the read at its saturating edge"});

    // STATUS read
    if (on_dropped)
      preset(32'h0000_0007, LIMIT - 32'd2);
    else
      preset(LIMIT - 32'd2, 32'h0000_0007);
    access_at_limit(on_dropped, 1'b0, STATUS_ADDRESS, '0, result);
    if (result[SATURATED_BIT] !== 1'b0)
      fail($sformatf("STATUS read at the saturating edge of %s returned 0x%08h, bit 9 expected 0",
                     what, result));
    expect_saturated(1'b1, {what, " after the STATUS read at its saturating edge"});
  endtask

  // B1 keeps the five events that meet the CLEAR.
  task automatic clear_at_limit(input bit on_dropped);
    logic [31:0] result;
    logic [31:0] kept_misrouted;
    logic [31:0] kept_dropped;
    string what;
    what = on_dropped ? "DROPPED_COUNT" : "MISROUTED_COUNT";
    kept_misrouted = STEPPING_B1 && !on_dropped ? 32'd5 : '0;
    kept_dropped = STEPPING_B1 && on_dropped ? 32'd5 : '0;
    if (on_dropped)
      preset(32'h0000_0009, LIMIT - 32'd1);
    else
      preset(LIMIT - 32'd1, 32'h0000_0009);
    access_at_limit(on_dropped, 1'b1, CONTROL_ADDRESS, 32'h2, result);
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, kept_misrouted, {"MISROUTED_COUNT after CLEAR at the saturating edge of ", what});
    expect_read(DROPPED_COUNT_ADDRESS, kept_dropped, {"DROPPED_COUNT after CLEAR at the saturating edge of ", what});
    expect_saturated(1'b0, {"CLEAR at the saturating edge of ", what});
    pulse(3, 4);
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, kept_misrouted + 32'd3, {"MISROUTED_COUNT counting after CLEAR at the edge of ", what});
    expect_read(DROPPED_COUNT_ADDRESS, kept_dropped + 32'd4, {"DROPPED_COUNT counting after CLEAR at the edge of ", what});
  endtask

  // STATUS BIT 9
  task automatic saturated_flag();
    // below the limit
    preset(32'h7FFF_FFFF, LIMIT - 32'd1);
    expect_saturated(1'b0, "MISROUTED_COUNT 0x7FFFFFFF, DROPPED_COUNT 0xFFFFFFFE");
    preset(LIMIT - 32'd1, 32'h7FFF_FFFF);
    expect_saturated(1'b0, "MISROUTED_COUNT 0xFFFFFFFE, DROPPED_COUNT 0x7FFFFFFF");
    preset(32'hFFFF_FFEF, 32'hEFFF_FFFF);
    expect_saturated(1'b0, "MISROUTED_COUNT 0xFFFFFFEF, DROPPED_COUNT 0xEFFFFFFF");

    // each counter alone, then both
    preset(LIMIT - 32'd2, 32'd5);
    pulse(4, 0);
    settle();
    expect_saturated(1'b1, "MISROUTED_COUNT alone at the limit");
    pulse(0, 2);
    settle();
    expect_read(DROPPED_COUNT_ADDRESS, 32'd7, "DROPPED_COUNT beside a saturated MISROUTED_COUNT");
    clear();
    expect_saturated(1'b0, "CLEAR after MISROUTED_COUNT alone");
    preset(32'd5, LIMIT - 32'd2);
    pulse(0, 4);
    settle();
    expect_saturated(1'b1, "DROPPED_COUNT alone at the limit");
    clear();
    expect_saturated(1'b0, "CLEAR after DROPPED_COUNT alone");
    preset(LIMIT - 32'd1, LIMIT - 32'd6);
    pulse(8, 8);
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, LIMIT, "MISROUTED_COUNT with both at the limit");
    expect_read(DROPPED_COUNT_ADDRESS, LIMIT, "DROPPED_COUNT with both at the limit");
    expect_saturated(1'b1, "both counters at the limit");
    clear();
    expect_read(MISROUTED_COUNT_ADDRESS, '0, "MISROUTED_COUNT after CLEAR of both");
    expect_read(DROPPED_COUNT_ADDRESS, '0, "DROPPED_COUNT after CLEAR of both");
    expect_saturated(1'b0, "CLEAR after both counters");

    // Not sticky: the flag follows the counters when they are written below the limit.
    preset(LIMIT, LIMIT);
    expect_saturated(1'b1, "both counters preset at the limit");
    preset(LIMIT - 32'd1, LIMIT);
    expect_saturated(1'b1, "DROPPED_COUNT preset at the limit");
    preset(LIMIT - 32'd1, LIMIT - 32'd1);
    expect_saturated(1'b0, "both counters preset below the limit after the limit");

    // a core reset clears the counters and the flag
    preset(LIMIT, LIMIT);
    @(posedge clk);
    reset <= 1'b1;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, '0, "MISROUTED_COUNT after reset");
    expect_saturated(1'b0, "after reset");
  endtask

  // CLEAR AT AN EVENT EDGE
  // The CLEAR and the events start at the same edge. Lanes are added two edges after they are
  // set and the round-control inputs act one edge after, so each set of events is driven at its
  // own offset to land at the edge before the CLEAR, at its edge or at the edge after it.
  int clears_checked;

  task automatic set_lanes(input int misrouted_events, input int dropped_events);
    misrouted <= lanes(misrouted_events);
    dropped <= lanes(dropped_events);
    rotation++;
  endtask

  task automatic clear_at_events(input edge_events earlier, input edge_events on_edge,
                                 input edge_events later);
    logic [31:0] ignored;
    cleared = 'x;
    fork
      access(1'b1, CONTROL_ADDRESS, 32'h2, ignored);
      begin
        @(posedge clk);
        set_lanes(int'(earlier.misrouted), int'(earlier.dropped));
        @(posedge clk);
        set_lanes(int'(on_edge.misrouted), int'(on_edge.dropped));
        end_without_start <= earlier.end_without_start;
        init_ignored <= earlier.init_ignored;
        @(posedge clk);
        set_lanes(int'(later.misrouted), int'(later.dropped));
        end_without_start <= on_edge.end_without_start;
        init_ignored <= on_edge.init_ignored;
        @(posedge clk);
        set_lanes(0, 0);
        end_without_start <= later.end_without_start;
        init_ignored <= later.init_ignored;
        @(posedge clk);
        end_without_start <= 1'b0;
        init_ignored <= 1'b0;
      end
    join
    if (cleared !== on_edge)
      fail($sformatf("CLEAR at edge %0d met events 0x%03h, expected 0x%03h", access_cycle,
                     cleared, on_edge));
  endtask

  // A read cannot act at the CLEAR's own edge, so the result is read afterwards.
  task automatic expect_after_clear(input logic [31:0] misrouted_count,
                                    input logic [31:0] dropped_count, input logic [3:0] flags,
                                    input string what);
    logic saturated;
    saturated = (misrouted_count == LIMIT) | (dropped_count == LIMIT);
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, misrouted_count, {what, ", MISROUTED_COUNT"});
    expect_read(DROPPED_COUNT_ADDRESS, dropped_count, {what, ", DROPPED_COUNT"});
    expect_read(STATUS_ADDRESS, {22'd0, saturated, 1'b1, flags, 4'd0}, {what, ", STATUS"});
    clears_checked++;
  endtask

  function automatic edge_events lane_events(input int misrouted_events, input int dropped_events);
    return {4'(misrouted_events), 4'(dropped_events), 2'b00};
  endfunction

  // Sums 0 to 8 on both counters, alone and between other sums. The presets have low bits
  // set, so that a CLEAR that keeps or merges the old count is seen.
  task automatic clear_sums();
    edge_events none;
    edge_events earlier;
    edge_events on_edge;
    edge_events later;
    string what;
    none = '0;
    for (int sum = 0; sum <= 8; sum++) begin
      on_edge = lane_events(sum, 8 - sum);
      what = $sformatf("CLEAR at sums %0d and %0d", sum, 8 - sum);
      preset(32'h1357_9BDF + 32'(sum << 4), 32'h0246_8ACE + 32'(sum << 8));
      clear_at_events(none, on_edge, none);
      expect_after_clear(32'(sum), 32'(8 - sum), flags_of(on_edge), what);

      earlier = lane_events((sum + 3) % 9, (11 - sum) % 9);
      later = lane_events((sum + 7) % 9, (15 - sum) % 9);
      preset(32'h0000_0F0F + 32'(sum), 32'h7000_00FF - 32'(sum));
      clear_at_events(earlier, on_edge, later);
      expect_after_clear(32'(on_edge.misrouted) + 32'(later.misrouted),
                         32'(on_edge.dropped) + 32'(later.dropped),
                         flags_of(on_edge) | flags_of(later),
                         {what, " between other sums"});
    end
  endtask

  // The edge of the CLEAR would reach or pass the limit, or the counters already hold it. A
  // single event can only reach it.
  function automatic logic [31:0] below_limit(input int sum, input int past);
    return LIMIT - 32'(sum > 1 ? sum - past : sum);
  endfunction

  task automatic clear_limits();
    edge_events none;
    edge_events on_edge;
    string what;
    none = '0;
    for (int sum = 1; sum <= 8; sum++) begin
      on_edge = lane_events(sum, 9 - sum);
      for (int past = 0; past < 2; past++) begin
        what = $sformatf("CLEAR at sums %0d and %0d from 0x%08h and 0x%08h", sum, 9 - sum,
                         below_limit(sum, past), below_limit(9 - sum, past));
        preset(below_limit(sum, past), below_limit(9 - sum, past));
        clear_at_events(none, on_edge, none);
        if (misrouted_limit_cycle != access_cycle || dropped_limit_cycle != access_cycle)
          fail($sformatf("%s: CLEAR edge %0d, saturating edges %0d and %0d", what, access_cycle,
                         misrouted_limit_cycle, dropped_limit_cycle));
        expect_after_clear(32'(sum), 32'(9 - sum), flags_of(on_edge), what);
      end
    end
    for (int sum = 0; sum <= 8; sum++) begin
      on_edge = lane_events(sum, 8 - sum);
      what = $sformatf("CLEAR at sums %0d and %0d with both counters at 0xFFFFFFFF", sum,
                       8 - sum);
      preset(LIMIT, LIMIT);
      expect_saturated(1'b1, what);
      clear_at_events(none, on_edge, none);
      expect_after_clear(32'(sum), 32'(8 - sum), flags_of(on_edge), what);
    end
  endtask

  // STICKY FLAGS AT CLEAR
  // All four flags are set first, so that the CLEAR is seen to drop the three without an event.
  task automatic raise_flags();
    @(posedge clk);
    set_lanes(1, 1);
    end_without_start <= 1'b1;
    init_ignored <= 1'b1;
    @(posedge clk);
    set_lanes(0, 0);
    end_without_start <= 1'b0;
    init_ignored <= 1'b0;
    settle();
  endtask

  task automatic clear_flags();
    edge_events none;
    edge_events all;
    edge_events on_edge;
    string names[4];
    names = '{"misrouted", "dropped", "end_without_start", "init_ignored"};
    none = '0;
    all = {4'd1, 4'd1, 1'b1, 1'b1};
    for (int flag = 0; flag < 4; flag++) begin
      on_edge = {4'(flag == 0), 4'(flag == 1), flag == 2, flag == 3};
      raise_flags();
      preset(32'd20, 32'd30);
      clear_at_events(none, on_edge, none);
      expect_after_clear(32'(on_edge.misrouted), 32'(on_edge.dropped), 4'(1 << flag),
                         {"CLEAR at a single ", names[flag], " event"});
    end
    raise_flags();
    clear_at_events(none, all, none);
    expect_after_clear(32'd1, 32'd1, 4'hF, "CLEAR at all four events");
    raise_flags();
    clear_at_events(all, none, none);
    expect_after_clear('0, '0, 4'h0, "CLEAR one edge after all four events");
    clear_at_events(none, none, all);
    expect_after_clear(32'd1, 32'd1, 4'hF, "CLEAR one edge before all four events");
  endtask

  // Round-control events held through a core reset and dropped with it set no flag, because
  // a term built from a combined reset and CLEAR net would let them in.
  task automatic reset_with_events();
    raise_flags();
    @(posedge clk);
    reset <= 1'b1;
    end_without_start <= 1'b1;
    init_ignored <= 1'b1;
    repeat (6) @(posedge clk);
    reset <= 1'b0;
    end_without_start <= 1'b0;
    init_ignored <= 1'b0;
    settle();
    expect_read(STATUS_ADDRESS, 32'h0000_0100, "STATUS after a core reset with both inputs held");
  endtask

  // A CLEAR raised in a core reset waits out the reset and the hold-off after it. A round end
  // held through the reset and a dropped update after it are events before the CLEAR's edge and
  // are cleared. A second end without start is placed on the CLEAR's edge and is kept.
  task automatic clear_after_reset();
    logic [31:0] ignored;
    edge_events on_edge;
    on_edge = {4'd0, 4'd0, 1'b1, 1'b0};
    raise_flags();
    cleared = 'x;
    fork
      access(1'b1, CONTROL_ADDRESS, 32'h2, ignored);
      begin
        @(posedge clk);
        reset <= 1'b1;
        end_without_start <= 1'b1;
        repeat (8) @(posedge clk);
        reset <= 1'b0;
        set_lanes(0, 1);
        @(posedge clk);
        end_without_start <= 1'b0;
        set_lanes(0, 0);

        // End without start sampled at the first edge after the hold-off
        @(negedge clk);
        while (cycle < first_service_cycle - 1)
          @(negedge clk);
        end_without_start <= 1'b1;
        @(negedge clk);
        end_without_start <= 1'b0;
      end
    join
    if (access_cycle != first_service_cycle)
      fail($sformatf("CLEAR raised in a core reset acted at edge %0d, first edge after the hold-off %0d",
                     access_cycle, first_service_cycle));
    if (cleared !== on_edge)
      fail($sformatf("CLEAR after a core reset at edge %0d met events 0x%03h, expected 0x%03h",
                     access_cycle, cleared, on_edge));
    expect_after_clear('0, '0, 4'b0100, "CLEAR at the first edge after the hold-off");
  endtask

  // CHANGED_COUNT keeps counting through a CLEAR.
  task automatic changed_across_clear();
    logic [31:0] start;
    logic [31:0] ignored;
    @(posedge clk);
    emitted <= 3'd3;
    @(posedge clk);
    emitted <= 3'd0;
    settle();
    read(CHANGED_COUNT_ADDRESS, start);
    if (start == 0)
      fail("CHANGED_COUNT did not count before the CLEAR");
    fork
      access(1'b1, CONTROL_ADDRESS, 32'h2, ignored);
      begin
        @(posedge clk);
        emitted <= 3'd4;
        repeat (6) @(posedge clk);
        emitted <= 3'd0;
      end
    join
    settle();
    expect_read(CHANGED_COUNT_ADDRESS, start + 32'd24, "CHANGED_COUNT across a CLEAR");
  endtask

  // HOLD-OFF AFTER A CORE RESET
  // A request raised in a core reset or in the hold-off after it waits, and acts at the first
  // edge after the hold-off. The delay of a request without a reset is measured first, and the
  // last three raise points put that edge one before, at and one after the end of the hold-off.
  task automatic access_after_reset();
    int raise_offsets [6] = '{2, 10, 40, 64, 65, 66};
    logic [31:0] result;
    longint delay;
    longint expected;
    read(ID_ADDRESS, result);
    delay = access_cycle - request_cycle;
    foreach (raise_offsets[i]) begin
      fork
        begin
          @(posedge clk);
          reset <= 1'b1;
          repeat (4) @(posedge clk);
          reset <= 1'b0;
        end
        begin
          repeat (raise_offsets[i]) @(posedge clk);
          read(ID_ADDRESS, result);
        end
      join
      expected = request_cycle + delay > first_service_cycle ? request_cycle + delay : first_service_cycle;
      if (access_cycle != expected)
        fail($sformatf("read raised at edge %0d acted at edge %0d, expected %0d (first edge after the hold-off %0d)",
                       request_cycle, access_cycle, expected, first_service_cycle));
      if (result !== IDENTIFIER)
        fail($sformatf("ID read after a core reset returned 0x%08h", result));
      settle();
    end
  endtask

  // SEQUENCE
  initial begin
    cycle = 0;
    holdoff_left = 0;
    first_service_cycle = 0;
    misrouted_limit_cycle = -1;
    dropped_limit_cycle = -1;
    model_misrouted = '0;
    model_dropped = '0;
    model_misrouted_sum = '0;
    model_dropped_sum = '0;
    acknowledge_seen = 1'b0;
    reads_checked = 0;
    rotation = 0;
    reset = 1'b1;
    request_level = 1'b0;
    request_write = 1'b0;
    request_address = '0;
    request_data = '0;
    misrouted = '0;
    dropped = '0;
    end_without_start = 1'b0;
    init_ignored = 1'b0;
    emitted = '0;
    added = '0;
    cleared = '0;
    model_flags = '0;
    model_init_needed = 1'b1;
    model_emitted_sum = '0;
    model_changed = '0;
    clears_checked = 0;
    repeat (6) @(posedge clk);
    reset <= 1'b0;
    settle();

    // counts from reset
    pulse(3, 5);
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, 32'd3, "MISROUTED_COUNT from reset");
    expect_read(DROPPED_COUNT_ADDRESS, 32'd5, "DROPPED_COUNT from reset");
    expect_saturated(1'b0, "from reset");

    for (int counter = 0; counter < 2; counter++) begin
      for (int events = 1; events <= 8; events++) begin
        cross_limit(counter == 1, events, 3 * events);
        if (events > 1)
          cross_limit(counter == 1, events, 3 * events + 1);
        if (events > 2)
          cross_limit(counter == 1, events, 4 * events - 1);
      end
      hold(counter == 1);
      clear();
      expect_read(MISROUTED_COUNT_ADDRESS, '0, "MISROUTED_COUNT after CLEAR of the hold");
      expect_read(DROPPED_COUNT_ADDRESS, '0, "DROPPED_COUNT after CLEAR of the hold");
      expect_saturated(1'b0, "after CLEAR of the hold");
    end

    for (int events = 1; events <= 8; events++)
      full_rate(events, 9 - events);

    saturated_flag();
    access_after_reset();

    for (int counter = 0; counter < 2; counter++) begin
      read_at_limit(counter == 1);
      clear_at_limit(counter == 1);
    end

    if (STEPPING_B1) begin
      clear_sums();
      clear_limits();
      clear_flags();
      reset_with_events();
      clear_after_reset();
      changed_across_clear();
    end

    expect_read(ID_ADDRESS, IDENTIFIER, "ID");

    if (STEPPING_B1)
      $display("CLEAR edges checked: %0d", clears_checked);
    $display("reads checked: %0d in %0d cycles", reads_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
