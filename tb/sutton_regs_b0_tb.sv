`timescale 1ns / 1ps

module sutton_regs_b0_tb;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] MISROUTED_COUNT_ADDRESS = 16'h001C;
  localparam logic [15:0] DROPPED_COUNT_ADDRESS = 16'h0020;
  localparam logic [31:0] IDENTIFIER = 32'h524C_5802;
  localparam logic [31:0] LIMIT = 32'hFFFF_FFFF;
  localparam int SATURATED_BIT = 9;
  localparam int ACCESS_TIMEOUT = 20;       // clk cycles to an acknowledge edge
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
    .end_without_start (1'b0),
    .init_ignored      (1'b0),
    .init_done         (1'b0),
    .init_request      (init_request),
    .misrouted         (misrouted),
    .dropped           (dropped),
    .emitted           (3'd0),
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
  // edge at which its acknowledge rises, and replaces the count that edge computed.
  longint      cycle;
  logic [3:0]  model_misrouted_sum;
  logic [3:0]  model_dropped_sum;
  logic [31:0] model_misrouted;
  logic [31:0] model_dropped;
  logic [31:0] before_misrouted;            // value before the latest edge
  logic [31:0] before_dropped;
  longint      misrouted_limit_cycle;       // latest edge that reached the limit from below
  longint      dropped_limit_cycle;

  function automatic logic [31:0] saturate(input logic [31:0] count, input logic [3:0] sum);
    logic [32:0] total;
    total = {1'b0, count} + 33'(sum);
    return total[32] ? LIMIT : total[31:0];
  endfunction

  function automatic logic [31:0] status_of(input logic [31:0] misrouted_count,
                                            input logic [31:0] dropped_count);
    return {22'd0, (misrouted_count == LIMIT) | (dropped_count == LIMIT), 9'd0};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    before_misrouted = model_misrouted;
    before_dropped = model_dropped;
    if (reset) begin
      model_misrouted = '0;
      model_dropped = '0;
      model_misrouted_sum = '0;
      model_dropped_sum = '0;
    end else begin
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
  // The edge at which acknowledge_level rises is the access edge. Its read data must be the
  // register as it was before that edge.
  logic        acknowledge_seen;
  longint      access_cycle;
  logic [31:0] expected_data;

  always @(negedge clk) begin
    string kind;
    if (acknowledge_level && !acknowledge_seen) begin
      access_cycle = cycle;
      kind = "read";
      if (request_write) begin
        kind = "write";
        expected_data = '0;
        if (request_address == CONTROL_ADDRESS && request_data[1]) begin
          model_misrouted = '0;
          model_dropped = '0;
        end
      end else begin
        case (request_address)
          ID_ADDRESS: expected_data = IDENTIFIER;
          MISROUTED_COUNT_ADDRESS: expected_data = before_misrouted;
          DROPPED_COUNT_ADDRESS: expected_data = before_dropped;
          default: expected_data = 'x;
        endcase
      end

      // STATUS is compared on bit 9 and the unused bits above it
      if (!request_write && request_address == STATUS_ADDRESS) begin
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
  // after that one.
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    @(posedge clk);
    request_write <= write;
    request_address <= address;
    request_data <= data;
    request_level <= 1'b1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > ACCESS_TIMEOUT)
        fail($sformatf("no acknowledge for address 0x%04h", address));
    end while (!acknowledge_level);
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

  task automatic clear_at_limit(input bit on_dropped);
    logic [31:0] result;
    string what;
    what = on_dropped ? "DROPPED_COUNT" : "MISROUTED_COUNT";
    if (on_dropped)
      preset(32'h0000_0009, LIMIT - 32'd1);
    else
      preset(LIMIT - 32'd1, 32'h0000_0009);
    access_at_limit(on_dropped, 1'b1, CONTROL_ADDRESS, 32'h2, result);
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, '0, {"MISROUTED_COUNT after CLEAR at the saturating edge of ", what});
    expect_read(DROPPED_COUNT_ADDRESS, '0, {"DROPPED_COUNT after CLEAR at the saturating edge of ", what});
    expect_saturated(1'b0, {"CLEAR at the saturating edge of ", what});
    pulse(3, 4);
    settle();
    expect_read(MISROUTED_COUNT_ADDRESS, 32'd3, {"MISROUTED_COUNT counting after CLEAR at the edge of ", what});
    expect_read(DROPPED_COUNT_ADDRESS, 32'd4, {"DROPPED_COUNT counting after CLEAR at the edge of ", what});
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

  // SEQUENCE
  initial begin
    cycle = 0;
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

    for (int counter = 0; counter < 2; counter++) begin
      read_at_limit(counter == 1);
      clear_at_limit(counter == 1);
    end

    expect_read(ID_ADDRESS, IDENTIFIER, "ID");

    $display("reads checked: %0d in %0d cycles", reads_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
