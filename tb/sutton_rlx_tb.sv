`timescale 1ns / 1ps

module sutton_rlx_tb;
  import sutton_ref_pkg::*;

  // RUN SETTINGS
  localparam real REG_PERIOD_NS = 10.0;
  localparam int REG_TIMEOUT = 400;         // reg_clk cycles for one access
  localparam int ROUND_TIMEOUT = 40000;     // clk cycles for one round end
  localparam int CORE_RESET_CYCLES = 8;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int WRITE_EDGE = 8;            // SRAM write of an uncontended update
  localparam int TRANSFER_CYCLES = 64;      // clk cycles of a register access and its release
  localparam int ROUND_STEPS = 32;          // round end offsets against a ROUND access
  localparam int RESET_START_CYCLES = 20;   // clk cycles from rst_n rising to a held start
  localparam int HOLDOFF_CYCLES = 63;       // clk edges without register service after a core reset

  string test_name;
  string stepping;                          // empty for releases 1.0 to 1.2
  int unsigned seed;
  real period_ns;
  real reg_phase_ns;
  longint unsigned watchdog_cycles;

  // CLOCKS
  logic clk;
  logic reg_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The reg_clk phase moves with the seed and never meets a clk edge at period_ns=1.
  initial begin
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    reg_phase_ns = 0.31 + 0.53 * real'(phase_seed % 17);
    reg_clk = 1'b0;
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // DUT PORTS
  logic         rst_n;
  logic [7:0]   upd_valid;
  logic [7:0]   upd_ready;
  logic [255:0] upd_vertex;
  logic [255:0] upd_distance;
  logic [3:0]   front_valid;
  logic [3:0]   front_ready;
  logic [127:0] front_vertex;
  logic [127:0] front_distance;
  logic         round_start_valid;
  logic         round_start_ready;
  logic         round_end_valid;
  logic         round_end_ready;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  sutton_rlx dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_vertex        (upd_vertex),
    .upd_distance      (upd_distance),
    .front_valid       (front_valid),
    .front_ready       (front_ready),
    .front_vertex      (front_vertex),
    .front_distance    (front_distance),
    .round_start_valid (round_start_valid),
    .round_start_ready (round_start_ready),
    .round_end_valid   (round_end_valid),
    .round_end_ready   (round_end_ready),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // REFERENCE MODEL
  sutton_ref_model model;

  // RANDOM NUMBERS
  longint unsigned random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ERRORS AND END OF RUN
  int error_count;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void error(string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= 10)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // MONITOR STATE
  bit checks_on;                 // protocol checks and model tracking
  bit chaos;                     // random input drive, no checks
  longint unsigned cycle;
  realtime clk_rise_time;
  int core_low_edges;
  int core_high_edges;
  bit core_quiet;                // rst_n has acted and outputs must be low
  int port_low_edges;
  int port_high_edges;
  bit port_quiet;
  realtime core_reset_fall_time;
  realtime core_reset_release_time;
  longint unsigned core_release_cycle;   // first edge with rst_n high
  int start_count;
  int end_count;
  realtime start_time;
  realtime end_time;
  longint unsigned end_cycle;
  bit last_end_without_start;
  longint unsigned accepted_total;
  longint unsigned accepted_lane [8];
  bit lane_taken [8];
  bit logging_transfers;
  longint unsigned logged_transfers [$];   // edges of the lane transfers while logging
  bit measuring;
  longint unsigned measure_cycles;
  longint unsigned measure_transfers;
  bit latency_armed;
  realtime latency_transfer_time;
  bit round_end_ready_previous;

  // Frontier as seen on the lanes
  frontier_entry_t frontier_seen [$];
  frontier_entry_t frontier_expected [$];
  logic [3:0] front_valid_previous;
  logic [3:0] front_ready_previous;
  logic [127:0] front_vertex_previous;
  logic [127:0] front_distance_previous;
  int frontier_accepted;
  int last_row;
  int last_row_beats;
  int last_beat_size;
  int last_local;

  function automatic void frontier_clear();
    frontier_seen.delete();
    frontier_accepted = 0;
    last_row = -1;
    last_row_beats = 0;
    last_beat_size = 0;
    last_local = -1;
  endfunction

  // CLK DOMAIN MONITOR
  always @(posedge clk) begin
    logic [7:0] transfers;
    bit event_lost;
    cycle++;
    clk_rise_time = $realtime;
    model.edge_now = longint'(cycle);
    if (cycle > watchdog_cycles) begin
      error($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end

    // Core reset tracking
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges == 1)
        core_reset_fall_time = $realtime;
    end else begin
      core_high_edges++;
      if (core_high_edges == 1 && core_low_edges > 0) begin
        core_reset_release_time = $realtime;
        core_release_cycle = cycle;
      end
      if (core_high_edges > 2)
        core_low_edges = 0;
    end
    core_quiet = (!rst_n && core_low_edges >= 4) || (rst_n && core_low_edges >= 3 && core_high_edges <= 2);
    event_lost = !rst_n && core_low_edges >= 3;
    if (!rst_n && core_low_edges == 3) begin
      model.core_reset();
      frontier_clear();
      front_valid_previous = '0;
      front_ready_previous = '0;
    end

    // Outputs while the core is in reset
    if (checks_on && core_quiet) begin
      if (upd_ready != 0)
        error($sformatf("upd_ready %02h while the core is in reset", upd_ready));
      if (round_start_ready)
        error("round_start_ready high while the core is in reset");
      if (round_end_ready)
        error("round_end_ready high while the core is in reset");
      if (front_valid != 0)
        error($sformatf("front_valid %01h while the core is in reset", front_valid));
    end

    // Update lanes
    transfers = upd_valid & upd_ready;
    for (int lane = 0; lane < 8; lane++) begin
      if (transfers[lane]) begin
        lane_taken[lane] = 1;
        if (logging_transfers)
          logged_transfers.push_back(cycle);
        accepted_total++;
        accepted_lane[lane]++;
        if (checks_on && !event_lost) begin
          if (model.init_running)
            error($sformatf("lane %0d transfer while INIT runs", lane));
          model.update(upd_vertex[32*lane +: 32], upd_distance[32*lane +: 32]);
        end
        if (latency_armed) begin
          latency_transfer_time = $realtime;
          latency_armed = 0;
        end
      end
    end
    if (measuring) begin
      measure_cycles++;
      measure_transfers += $countones(transfers);
    end

    // Frontier lanes
    if (checks_on && !event_lost)
      frontier_monitor();
    front_valid_previous = front_valid;
    front_ready_previous = front_ready;
    front_vertex_previous = front_vertex;
    front_distance_previous = front_distance;

    // Round handshakes
    if (checks_on && !event_lost) begin
      if (round_end_ready && round_end_ready_previous)
        error("round_end_ready high for more than one cycle");
      if (round_end_ready && !round_end_valid)
        error("round_end_ready without round_end_valid");
    end
    // Updates taken at the end edge would belong to a round that has already drained
    if (checks_on && !event_lost && round_end_valid && round_end_ready && model.round_open &&
        upd_ready != 0)
      error($sformatf("upd_ready %02h in the cycle that completes the round", upd_ready));
    if (round_end_valid && round_end_ready && !event_lost) begin
      end_count++;
      end_time = $realtime;
      end_cycle = cycle;
      if (checks_on)
        round_end_check();
    end
    if (checks_on && !event_lost && round_start_ready && model.round_open)
      error("round_start_ready high in an open round");
    if (round_start_valid && round_start_ready && !event_lost) begin
      start_count++;
      start_time = $realtime;
      if (checks_on)
        model.start_round();
    end
    round_end_ready_previous = round_end_ready;
  end

  // A lane holds new data when it is valid and was empty or taken at the previous edge.
  function automatic void frontier_monitor();
    logic [3:0] fresh;
    int beat_size;
    int row;
    int local_index;
    frontier_entry_t entry;

    for (int lane = 0; lane < 4; lane++) begin
      if (front_valid_previous[lane] && !front_ready_previous[lane]) begin
        if (!front_valid[lane])
          error($sformatf("front lane %0d dropped valid before ready", lane));
        else if (front_vertex[32*lane +: 32] != front_vertex_previous[32*lane +: 32] ||
                 front_distance[32*lane +: 32] != front_distance_previous[32*lane +: 32])
          error($sformatf("front lane %0d changed data before ready", lane));
      end
      fresh[lane] = front_valid[lane] && (!front_valid_previous[lane] || front_ready_previous[lane]);
      if (front_valid[lane] && front_ready[lane])
        frontier_accepted++;
    end
    if (fresh == 0)
      return;

    // Beat rules
    if (!model.round_open)
      error($sformatf("frontier beat %01h outside a round", fresh));
    for (int lane = 0; lane < 4; lane++)
      if (front_valid_previous[lane] && !front_ready_previous[lane])
        error($sformatf("frontier beat loaded while lane %0d still held data", lane));
    if (fresh != 4'b0001 && fresh != 4'b0011 && fresh != 4'b0111 && fresh != 4'b1111)
      error($sformatf("frontier beat on lanes %04b is not lane 0 upwards", fresh));
    beat_size = $countones(fresh);
    row = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!fresh[lane])
        continue;
      entry.vertex = front_vertex[32*lane +: 32];
      entry.distance = front_distance[32*lane +: 32];
      local_index = int'(entry.vertex[10:0]);
      if (entry.vertex[31:11] != model.vertex_base[31:11])
        error($sformatf("frontier vertex %08h outside VERTEX_BASE", entry.vertex));
      if (row < 0)
        row = local_index / 8;
      else if (local_index / 8 != row)
        error($sformatf("frontier beat mixes rows %0d and %0d", row, local_index / 8));
      if (local_index <= last_local)
        error($sformatf("frontier vertex %08h not in ascending order", entry.vertex));
      last_local = local_index;
      frontier_seen.push_back(entry);
    end
    if (row == last_row) begin
      last_row_beats++;
      if (last_row_beats > 2)
        error($sformatf("row %0d sent in more than two beats", row));
      if (last_beat_size != 4)
        error($sformatf("row %0d took a second beat after %0d entries", row, last_beat_size));
    end else begin
      last_row = row;
      last_row_beats = 1;
    end
    last_beat_size = beat_size;
  endfunction

  function automatic void round_end_check();
    bit was_open;
    was_open = model.round_open;
    last_end_without_start = !was_open;
    if (model.unknown_touches != 0)
      error($sformatf("%0d updates hit distances not set by INIT", model.unknown_touches));
    if (!was_open && frontier_seen.size() != 0)
      error("frontier sent for an end without start");
    if (model.round_open && sutton_tb_pkg::last_init_write_time > start_time)
      error("INIT writes seen at the SRAMs during a round");
    model.end_round(frontier_expected);
    if (frontier_seen.size() != frontier_expected.size())
      error($sformatf("frontier has %0d entries, model %0d", frontier_seen.size(),
                      frontier_expected.size()));
    for (int i = 0; i < frontier_seen.size() && i < frontier_expected.size(); i++) begin
      if (frontier_seen[i] != frontier_expected[i]) begin
        error($sformatf("frontier entry %0d is %08h:%08h, model %08h:%08h", i,
                        frontier_seen[i].vertex, frontier_seen[i].distance,
                        frontier_expected[i].vertex, frontier_expected[i].distance));
        break;
      end
    end
    if (frontier_accepted != frontier_seen.size())
      error($sformatf("round ended with %0d of %0d frontier entries taken", frontier_accepted,
                      frontier_seen.size()));
    frontier_clear();
  endfunction

  // REG_CLK DOMAIN MONITOR
  bit reg_ack_previous;
  int ack_count;
  realtime last_ack_time;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_low_edges++;
      port_high_edges = 0;
    end else begin
      port_high_edges++;
      if (port_high_edges > 2)
        port_low_edges = 0;
    end
    port_quiet = (!reg_rst_n && port_low_edges >= 4) || (reg_rst_n && port_low_edges >= 3 && port_high_edges <= 2);
    if (reg_ack) begin
      ack_count++;
      last_ack_time = $realtime;
    end
    if (checks_on) begin
      if (reg_ack && reg_ack_previous)
        error("reg_ack high for more than one cycle");
      // The port reset acts at its third edge, so an acknowledge can still arrive after the
      // host has given up its request
      if (reg_ack && !reg_req && !(port_low_edges >= 1 && port_low_edges <= 3))
        error("reg_ack without a request");
      if (reg_ack && port_quiet)
        error("reg_ack while the register port is in reset");
      if (reg_ack && reg_write && reg_rdata != 0)
        error($sformatf("reg_rdata %08h for a write", reg_rdata));
    end
    reg_ack_previous = reg_ack;
  end

  // UPDATE LANE DRIVER
  typedef struct packed {
    logic [31:0] vertex;
    logic [31:0] distance;
    logic [15:0] delay;
  } lane_item_t;

  lane_item_t lane_queue [8][$];
  lane_item_t lane_item [8];
  bit lane_loaded [8];
  int lane_delay [8];
  int front_ready_percent;       // chance of front_ready per lane and cycle

  always @(negedge clk) begin
    if (chaos) begin
      upd_valid = 8'(random32());
      for (int lane = 0; lane < 8; lane++) begin
        upd_vertex[32*lane +: 32] = random_chance(50) ? random32() : {model.vertex_base[31:11], 11'(random32())};
        upd_distance[32*lane +: 32] = random32();
        lane_taken[lane] = 0;
      end
      front_ready = 4'(random32());
      round_start_valid = random_chance(20);
      round_end_valid = random_chance(20);
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (upd_valid[lane] && lane_taken[lane])
          upd_valid[lane] = 1'b0;
        lane_taken[lane] = 0;
        if (!upd_valid[lane]) begin
          if (!lane_loaded[lane] && lane_queue[lane].size() != 0) begin
            lane_item[lane] = lane_queue[lane].pop_front();
            lane_delay[lane] = int'(lane_item[lane].delay);
            lane_loaded[lane] = 1;
          end
          if (lane_loaded[lane]) begin
            if (lane_delay[lane] > 0) begin
              lane_delay[lane]--;
            end else begin
              upd_valid[lane] = 1'b1;
              upd_vertex[32*lane +: 32] = lane_item[lane].vertex;
              upd_distance[32*lane +: 32] = lane_item[lane].distance;
              lane_loaded[lane] = 0;
            end
          end
        end
      end
      for (int lane = 0; lane < 4; lane++)
        front_ready[lane] = random_below(100) < front_ready_percent;
    end
  end

  function automatic void send(int lane, logic [31:0] vertex, logic [31:0] distance, int delay = 0);
    lane_queue[lane].push_back({vertex, distance, 16'(delay)});
  endfunction

  function automatic logic [31:0] owned(int local_index);
    return {model.vertex_base[31:11], 11'(local_index)};
  endfunction

  function automatic logic [31:0] random_distance();
    return random32() % 32'd1000000;
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 8; lane++)
      if (lane_queue[lane].size() != 0 || lane_loaded[lane] || upd_valid[lane])
        return 0;
    return 1;
  endfunction

  function automatic void lanes_flush();
    for (int lane = 0; lane < 8; lane++) begin
      lane_queue[lane].delete();
      lane_loaded[lane] = 0;
    end
    upd_valid = '0;
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_reg_clk(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic wait_lanes_idle(int limit = 200000);
    int waited;
    waited = 0;
    while (!lanes_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        error("update lanes did not drain");
        lanes_flush();
        return;
      end
    end
  endtask

  // ROUND SEQUENCER
  task automatic start_round();
    int count_before;
    int waited;
    count_before = start_count;
    waited = 0;
    @(negedge clk);
    round_start_valid = 1'b1;
    while (start_count == count_before) begin
      @(negedge clk);
      waited++;
      if (waited > ROUND_TIMEOUT) begin
        error("round start not accepted");
        break;
      end
    end
    round_start_valid = 1'b0;
  endtask

  task automatic end_round();
    int count_before;
    int waited;
    count_before = end_count;
    waited = 0;
    @(negedge clk);
    round_end_valid = 1'b1;
    while (end_count == count_before) begin
      @(negedge clk);
      waited++;
      if (waited > ROUND_TIMEOUT) begin
        error("round end not answered");
        break;
      end
    end
    round_end_valid = 1'b0;
  endtask

  // REGISTER HOST
  bit reg_busy;
  realtime access_start_time;
  longint unsigned access_start_cycle;
  realtime access_ack_time;

  // One access as the host makes it: request and fields held until reg_ack, released in the
  // following cycle. A reset of the port abandons the access.
  task automatic reg_host_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit done, input bit aligned);
    int waited;
    while (reg_busy)
      @(negedge reg_clk);
    reg_busy = 1;
    done = 0;
    read_data = '0;
    waited = 0;
    if (!aligned)
      @(negedge reg_clk);
    while (!reg_rst_n)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : random32();
    access_start_time = $realtime;
    access_start_cycle = cycle;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n)
        break;
      if (reg_ack) begin
        done = 1;
        read_data = reg_rdata;
        access_ack_time = $realtime;
        @(negedge reg_clk);
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        error($sformatf("no reg_ack for %s of %04h", write ? "write" : "read", address));
        break;
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'(random32());
    reg_wdata = random32();
    reg_busy = 0;
  endtask

  // Every access goes through one host process, which keeps the generated model small.
  bit request_pending;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  bit request_aligned;
  logic [31:0] reply_data;
  bit reply_done;

  initial begin
    forever begin
      wait (request_pending);
      reg_host_access(request_write, request_address, request_data, reply_data, reply_done,
                      request_aligned);
      request_pending = 0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done, input bit aligned = 0);
    while (request_pending)
      @(negedge reg_clk);
    request_write = write;
    request_address = address;
    request_data = data;
    request_aligned = aligned;
    request_pending = 1;
    wait (!request_pending);
    read_data = reply_data;
    done = reply_done;
  endtask

  task automatic reg_write_raw(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  task automatic reg_write_model(logic [15:0] address, logic [31:0] data);
    reg_write_raw(address, data);
    model.write_register(address, data, !model.round_open && !model.init_running);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, 32'd0, data, done);
  endtask

  task automatic expect_register(logic [15:0] address, string where);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(address, value);
    expected = model.read_register(address, model.idle_phase());
    if (value !== expected)
      error($sformatf("%s: register %04h reads %08h, model %08h", where, address, value, expected));
  endtask

  task automatic check_registers(string where);
    logic [15:0] addresses [9] = '{ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_VERTEX_BASE,
                                   ADDR_VERTEX_COUNT, ADDR_ROUND, ADDR_CHANGED_COUNT,
                                   ADDR_MISROUTED_COUNT, ADDR_DROPPED_COUNT};
    foreach (addresses[i])
      expect_register(addresses[i], where);
  endtask

  task automatic clear_flags();
    reg_write_model(ADDR_CONTROL, 32'h2);
  endtask

  // INIT
  // Waits for the INIT to finish and checks that every word of every SRAM was set to all ones.
  task automatic run_init(string where);
    longint unsigned writes_before;
    longint unsigned words_before [sutton_tb_pkg::SRAM_COUNT][sutton_tb_pkg::SRAM_WORDS];
    logic [31:0] status;
    int polls;
    writes_before = sutton_tb_pkg::init_write_count;
    words_before = sutton_tb_pkg::init_word_writes;
    reg_write_raw(ADDR_CONTROL, 32'h1);
    model.init_begin();
    polls = 0;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] == 3'(PHASE_IDLE) && !status[STATUS_INIT_BUSY])
        break;
      if (status != model.status(PHASE_INIT))
        error($sformatf("%s: STATUS %08h during INIT, model %08h", where, status,
                        model.status(PHASE_INIT)));
      polls++;
      if (polls > 40) begin
        error($sformatf("%s: INIT did not finish", where));
        break;
      end
    end
    model.init_done();
    if (sutton_tb_pkg::sram_instances != sutton_tb_pkg::SRAM_COUNT)
      error($sformatf("%0d SRAM instances, expected 8", sutton_tb_pkg::sram_instances));
    for (int sram = 0; sram < sutton_tb_pkg::SRAM_COUNT; sram++)
      for (int word = 0; word < sutton_tb_pkg::SRAM_WORDS; word++)
        if (sutton_tb_pkg::init_word_writes[sram][word] == words_before[sram][word]) begin
          error($sformatf("%s: INIT left SRAM %0d word %0d unwritten", where, sram, word));
          return;
        end
    if (status != model.status(PHASE_IDLE))
      error($sformatf("%s: STATUS %08h after INIT, model %08h", where, status,
                      model.status(PHASE_IDLE)));
  endtask

  // RESETS
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(cycles);
    rst_n = 1'b1;
  endtask

  task automatic port_reset(int cycles = PORT_RESET_CYCLES);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    wait_reg_clk(cycles);
    reg_rst_n = 1'b1;
  endtask

  // Time of the first edge at which the core may serve a register request after the latest
  // core reset. The reset ends at the second edge with rst_n high, and the hold-off follows it.
  function automatic realtime first_access_time();
    return core_reset_release_time + real'(1 + HOLDOFF_CYCLES + 1) * period_ns;
  endfunction

  task automatic reset_all();
    checks_on = 0;
    lanes_flush();
    round_start_valid = 0;
    round_end_valid = 0;
    fork
      core_reset(16);
      port_reset(6);
    join
    wait_clk(4);
    checks_on = 1;
  endtask

  task automatic setup(logic [31:0] base = 32'h0, logic [31:0] count = 32'h800);
    reset_all();
    check_registers("after reset");
    if (base != 0)
      reg_write_model(ADDR_VERTEX_BASE, base);
    if (count != 32'h800)
      reg_write_model(ADDR_VERTEX_COUNT, count);
    run_init("first INIT");
  endtask

  // ROUND HELPERS
  task automatic finish_traffic_round(string where);
    wait_lanes_idle();
    wait_clk(random_below(4));
    end_round();
    check_registers(where);
  endtask

  // A probe round sends each vertex its model distance (never lower) or one less (always lower),
  // so the frontier shows whether the tile keeps the right distance.
  task automatic probe_round(int locals [$], string where);
    logic [31:0] value;
    start_round();
    foreach (locals[i]) begin
      value = model.distance[locals[i]];
      if (value == 0)
        continue;
      send(random_below(8), owned(locals[i]), random_chance(50) ? value : value - 1, random_below(3));
    end
    finish_traffic_round(where);
  endtask

  //==========================================================================================
  // TESTS
  //==========================================================================================

  // WORKLOAD
  task automatic test_workload();
    localparam int WARMUP = 300;
    localparam int WINDOW = 4000;
    real rate;
    setup(32'h0003_5800);
    for (int round = 0; round < 2; round++) begin
      start_round();
      for (int lane = 0; lane < 8; lane++)
        for (int i = 0; i < (round == 0 ? WARMUP + WINDOW + 200 : 600); i++)
          send(lane, owned(random_below(VERTICES)), random_distance() >> (4 * round));
      if (round == 0) begin
        wait_clk(WARMUP);
        measure_cycles = 0;
        measure_transfers = 0;
        measuring = 1;
        wait_clk(WINDOW);
        measuring = 0;
        rate = real'(measure_transfers) / real'(measure_cycles);
      end
      finish_traffic_round($sformatf("workload round %0d", round));
    end
    $display("FIGURE sustained_updates_per_cycle %0.3f", rate);
    if (rate < 4.5)
      error($sformatf("sustained rate %0.3f below 4.5", rate));
  endtask

  // PEAK
  task automatic test_peak();
    localparam int CYCLES = 1200;
    int order [8];
    real rate;
    setup(32'hFFFF_F800);
    start_round();
    for (int step = 0; step < CYCLES; step++) begin
      foreach (order[i])
        order[i] = i;
      for (int i = 7; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int lane = 0; lane < 8; lane++)
        send(lane, owned(8 * (step % ROWS) + order[lane]), random_distance());
    end
    wait_clk(100);
    measure_cycles = 0;
    measure_transfers = 0;
    measuring = 1;
    wait_clk(1000);
    measuring = 0;
    rate = real'(measure_transfers) / real'(measure_cycles);
    finish_traffic_round("peak");
    $display("FIGURE peak_updates_per_cycle %0.3f", rate);
    if (rate < 8.0)
      error($sformatf("peak rate %0.3f below 8.0", rate));
  endtask

  // LATENCY
  task automatic test_latency();
    int latency;
    int worst;
    int local_index;
    longint unsigned writes_before;
    int first;
    setup(32'h1234_5000);
    worst = 0;
    first = -1;
    start_round();
    for (int lane = 0; lane < 8; lane++) begin
      local_index = 37 + 259 * lane;
      wait_clk(20);
      writes_before = sutton_tb_pkg::write_count;
      latency_armed = 1;
      send(lane, owned(local_index), 32'h100 + lane);
      for (int waited = 0; sutton_tb_pkg::write_count == writes_before; waited++) begin
        @(negedge clk);
        if (waited > 100) begin
          error($sformatf("no SRAM write for the update on lane %0d", lane));
          break;
        end
      end
      // Rounded once. A cast to int rounds by itself, so a cast after adding a half counted
      // one cycle too many.
      latency = $rtoi((sutton_tb_pkg::last_write_time - latency_transfer_time) / period_ns + 0.5);
      if (first < 0)
        first = latency;
      if (latency > worst)
        worst = latency;
      if (sutton_tb_pkg::last_write_address != 7'(local_index >> 4))
        error($sformatf("lane %0d update written at word %0d", lane, sutton_tb_pkg::last_write_address));
      if (sutton_tb_pkg::last_write_mask != (local_index & 8 ? 64'hFFFF_FFFF_0000_0000 : 64'h0000_0000_FFFF_FFFF))
        error($sformatf("lane %0d update written with mask %016h", lane, sutton_tb_pkg::last_write_mask));
      if (sutton_tb_pkg::last_write_data[(local_index & 8 ? 32 : 0) +: 32] != 32'h100 + lane)
        error($sformatf("lane %0d update wrote %016h", lane, sutton_tb_pkg::last_write_data));
    end

    // An update that is not lower writes nothing
    wait_clk(20);
    writes_before = sutton_tb_pkg::write_count;
    send(2, owned(37), 32'h200);
    send(5, owned(37 + 259), 32'h101);
    wait_clk(30);
    if (sutton_tb_pkg::write_count != writes_before)
      error("an update that is not lower wrote the SRAM");
    finish_traffic_round("latency");

    // Last transfers of a round into an empty pipeline: the update becomes valid 0 to 3 cycles
    // after round_end_valid. Those that complete while upd_ready is still high must be applied
    // and sent in the frontier, the later ones are dropped in IDLE.
    for (int delay = 0; delay < 4; delay++) begin
      start_round();
      wait_clk(20);
      @(posedge clk);
      send(delay, owned(600 + 9 * delay), 32'h40 + delay, delay);
      end_round();
      wait_lanes_idle();
      wait_clk(10);
      check_registers($sformatf("update %0d cycles after round_end_valid", delay));
    end

    $display("FIGURE ingress_to_write_cycles %0d", first);
    if (worst > 10)
      error($sformatf("ingress to write %0d cycles, limit 10", worst));
    if (first != WRITE_EDGE || worst != WRITE_EDGE)
      error($sformatf("ingress to write %0d to %0d cycles, the pipeline writes at edge %0d", first,
                      worst, WRITE_EDGE));
  endtask

  // HAZARDS
  // Watches the SRAM writes of the next 30 cycles and checks that there are exactly count of
  // them, on consecutive edges.
  task automatic expect_consecutive_writes(int count, string where);
    longint unsigned writes_before;
    longint unsigned writes_seen;
    int first;
    int span;
    writes_before = sutton_tb_pkg::write_count;
    writes_seen = writes_before;
    first = -1;
    span = 0;
    for (int waited = 0; waited < 30; waited++) begin
      @(negedge clk);
      if (sutton_tb_pkg::write_count != writes_seen) begin
        if (first < 0)
          first = waited;
        span = waited - first + 1;
        writes_seen = sutton_tb_pkg::write_count;
      end
    end
    if (writes_seen - writes_before != longint'(count) || span != count)
      error($sformatf("%s: %0d SRAM writes over %0d cycles, expected %0d on consecutive edges",
                      where, writes_seen - writes_before, span, count));
  endtask

  // Pending-buffer cases: a stored distance, then 10 and then 7 in relative cycles 0 to 5, on
  // one lane and on two lanes. Every case runs in every bank, one bank at a time, so that it
  // meets entry 0 of each pending buffer.
  task automatic test_hazards();
    int cases [$];
    int local_index;
    int gap;
    int stored;
    int hot [$];
    int wide [$];
    int misses [$];
    int entry_two [$];
    int spread_rows [3] = '{40, 42, 44};
    int shared_rows [4] = '{48, 50, 49, 52};
    longint unsigned collisions_before;
    logic [31:0] pattern;
    setup(32'h0000_8000);

    // Misses on consecutive edges
    // Each miss allocates while the entries of the two events before it are still live. Three
    // lanes offered in one cycle are granted one a cycle, as is one lane sending back to back.
    // In the shared word the read of row 49 meets the write of row 48 at one edge.
    start_round();
    for (int bank = 0; bank < 8; bank++) begin
      // Three words on three lanes
      foreach (spread_rows[k]) begin
        local_index = 8 * spread_rows[k] + bank;
        misses.push_back(local_index);
        send((bank + 3 * k) % 8, owned(local_index), 300 + 10 * bank + k);
      end
      expect_consecutive_writes(3, $sformatf("bank %0d misses in three words", bank));

      // Shared word on one lane
      collisions_before = sutton_tb_pkg::collisions;
      foreach (shared_rows[k]) begin
        local_index = 8 * shared_rows[k] + bank;
        misses.push_back(local_index);
        send((bank + 5) % 8, owned(local_index), 400 + 10 * bank + k);
      end
      expect_consecutive_writes(4, $sformatf("bank %0d misses with a shared word", bank));
      if (sutton_tb_pkg::collisions != collisions_before + 1)
        error($sformatf("bank %0d: %0d read and write collisions in the shared word, expected 1",
                        bank, sutton_tb_pkg::collisions - collisions_before));
    end
    finish_traffic_round("consecutive misses");
    probe_round(misses, "consecutive miss probe");

    // Stored distances
    start_round();
    for (int bank = 0; bank < 8; bank++)
      for (int i = 0; i < 36; i++) begin
        local_index = 8 * i + bank;
        stored = i / 12;
        cases.push_back(local_index);
        send((bank + i) % 8, owned(local_index), stored == 0 ? 5 : stored == 1 ? 8 : 12, 1);
      end
    finish_traffic_round("hazard set-up");

    // 10 then 7 (then 3 for the third group)
    start_round();
    foreach (cases[c]) begin
      int i;
      int bank;
      i = c % 36;
      bank = c / 36;
      gap = (i / 2) % 6;
      wait_lanes_idle();
      wait_clk(12);
      if (i % 2 == 0 && gap > 0) begin
        send((bank + 1) % 8, owned(cases[c]), 10);
        send((bank + 1) % 8, owned(cases[c]), 7, gap - 1);
      end else begin
        send((bank + 2) % 8, owned(cases[c]), 10);
        send((bank + 6) % 8, owned(cases[c]), 7, gap);
      end
      if (i >= 24)
        send((bank + 4) % 8, owned(cases[c]), 3, (gap + 1) % 4);
    end
    finish_traffic_round("hazard 10 then 7");
    probe_round(cases, "hazard probe");

    // Vertices sharing an SRAM word, relative cycles 0 to 4
    start_round();
    for (int gap_index = 0; gap_index < 5; gap_index++) begin
      local_index = 512 + 32 * gap_index + (gap_index % 8);
      wait_lanes_idle();
      wait_clk(12);
      send(3, owned(local_index), 50 + gap_index);
      send(7, owned(local_index + 8), 60 + gap_index, gap_index);
      send(0, owned(local_index + 8), 40 + gap_index, gap_index + 1);
      send(5, owned(local_index), 45, gap_index + 2);
      hot.push_back(local_index);
      hot.push_back(local_index + 8);
    end
    finish_traffic_round("shared word");
    probe_round(hot, "shared word probe");

    // Duplicate bursts: every lane on one vertex, then two vertices of one word
    start_round();
    for (int burst = 0; burst < 12; burst++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (burst < 4)
          send(lane, owned(900), 1000 - 10 * burst - lane, 0);
        else if (burst < 8)
          send(lane, owned(lane < 5 ? 1000 : 992), 2000 - 7 * burst - random_below(50), 0);
        else
          send(lane, owned(lane % 2 ? 1104 : 1112 + 8 * (lane % 3)), 3000 - random_below(500), 0);
      end
    end
    // Back-to-back updates to one vertex on one lane, falling and rising
    for (int i = 0; i < 20; i++)
      send(4, owned(1200), i < 10 ? 500 - 10 * i : 300 + i, 0);
    finish_traffic_round("bursts");
    hot = {900, 992, 1000, 1104, 1112, 1120, 1128, 1200};
    probe_round(hot, "burst probe");

    // Random hot set in two banks, sharing words
    hot.delete();
    for (int row = 0; row < 8; row++) begin
      hot.push_back(1600 + 8 * row);
      hot.push_back(1600 + 8 * row + 1);
    end
    for (int round = 0; round < 4; round++) begin
      start_round();
      for (int i = 0; i < 1500; i++)
        send(random_below(8), owned(hot[random_below(hot.size())]),
             100000 - 4000 * round - random_below(5000), random_chance(70) ? 0 : random_below(3));
      finish_traffic_round($sformatf("hot set round %0d", round));
    end
    probe_round(hot, "hot set probe");

    // Wide distances: each bit alone and each bit alone clear, in every bank, from a fresh INIT
    run_init("wide distance INIT");
    start_round();
    for (int bit_index = 0; bit_index < 32; bit_index++)
      for (int inverted = 0; inverted < 2; inverted++)
        for (int bank = 0; bank < 8; bank++) begin
          local_index = 8 * (2 * bit_index + inverted) + bank;
          pattern = 32'd1 << bit_index;
          wide.push_back(local_index);
          send(random_below(8), owned(local_index), inverted ? ~pattern : pattern);
        end
    finish_traffic_round("wide distances");
    probe_round(wide, "wide distance probe");

    // Hits on pending entry 2
    // Three misses on consecutive edges of one lane fill entries 0, 1 and 2. The third vertex
    // then comes back at the next edge (entry 2 in compare) or one later (entry 2 in the write
    // slot), once lower and once not, so that only a merge of the lower distance gives the model's
    // frontier. Rows 64 and up are still at the INIT value here.
    entry_two.delete();
    start_round();
    for (int bank = 0; bank < 8; bank++)
      for (int variant = 0; variant < 4; variant++) begin
        int lane;
        lane = (bank + 3 * variant) % 8;
        wait_lanes_idle();
        wait_clk(12);
        for (int k = 0; k < 3; k++) begin
          local_index = 8 * (64 + 12 * variant + 2 * k) + bank;
          entry_two.push_back(local_index);
          send(lane, owned(local_index), k == 2 ? 10 : 30 + k);
        end
        send(lane, owned(local_index), variant % 2 == 0 ? 7 : 12, variant / 2);
      end
    finish_traffic_round("pending entry 2");
    probe_round(entry_two, "pending entry 2 probe");
  endtask

  // START OFFERED DURING A ROUND
  // The sequencer raises round_start_valid in RELAX, FLUSH or DRAIN of the running round and
  // holds it. The updates all go to one bank, so that a backlog keeps the tile in FLUSH for
  // about 20 cycles, and the edge fetcher takes 20% of the beats, so DRAIN lasts some 500.
  task automatic early_start_round(int phase);
    string where;
    int local_index;
    int starts_before;
    int ends_before;
    int accepted_before;
    int seen_after;
    logic [31:0] value;
    where = $sformatf("start offered in %s", phase == PHASE_RELAX ? "RELAX" :
                      phase == PHASE_FLUSH ? "FLUSH" : "DRAIN");

    // Round with a large frontier
    start_round();
    for (int row = 0; row < 240; row++) begin
      local_index = 8 * row + phase;
      send(row % 8, owned(local_index), model.distance[local_index] >> 1);
    end
    starts_before = start_count;
    ends_before = end_count;

    fork
      // Early start
      begin
        if (phase == PHASE_RELAX) begin
          wait_clk(20);
        end else if (phase == PHASE_FLUSH) begin
          while (!round_end_valid)
            @(negedge clk);
          wait_clk(2);
          if (front_valid != 0 || frontier_seen.size() != 0)
            error({where, ": the frontier had started before the start was raised"});
        end else begin
          while (frontier_seen.size() == 0 && end_count == ends_before)
            @(negedge clk);
        end
        start_round();
      end

      // Round end with the frontier held back
      begin
        wait_lanes_idle();
        front_ready_percent = 20;
        end_round();
        front_ready_percent = 100;
      end

      // CHANGED_COUNT in DRAIN
      begin
        while (frontier_accepted < 8 && end_count == ends_before)
          @(negedge clk);
        accepted_before = frontier_accepted;
        reg_read(ADDR_CHANGED_COUNT, value);
        seen_after = frontier_seen.size();
        if (end_count != ends_before)
          error({where, ": CHANGED_COUNT read did not complete in DRAIN"});
        else if (value < accepted_before || value > seen_after)
          error($sformatf("%s: CHANGED_COUNT %0d in DRAIN, %0d to %0d entries sent", where, value,
                          accepted_before, seen_after));
      end
    join

    // One start, after the end
    if (start_count != starts_before + 1)
      error($sformatf("%s: %0d start transfers", where, start_count - starts_before));
    if (start_time <= end_time)
      error($sformatf("%s: start taken at %0.3f ns, round end at %0.3f ns", where, start_time,
                      end_time));
    wait_clk(4);
    check_registers({where, ", next round open"});

    // Next round
    for (int i = 0; i < 100; i++)
      send(random_below(8), owned(random_below(VERTICES)), random_distance() >> 4, random_below(2));
    finish_traffic_round({where, ", next round"});
  endtask

  // OWNERSHIP AND UPDATES IN IDLE
  task automatic test_ownership();
    int counts [$] = '{1000, 0, 32'hFFF, 32'h1801, 32'h801, 32'h800, 1};
    logic [31:0] vertex;
    setup();
    reg_write_model(ADDR_VERTEX_BASE, 32'h5A5A_5FFF);
    reg_write_model(ADDR_VERTEX_COUNT, 1000);
    check_registers("ownership set-up");

    foreach (counts[c]) begin
      reg_write_model(ADDR_VERTEX_COUNT, counts[c]);
      expect_register(ADDR_VERTEX_COUNT, "VERTEX_COUNT write");
      start_round();
      send(0, owned(0), 10);
      send(1, owned(999), 11);
      send(2, owned(1000), 12);
      send(3, owned(2047), 13);
      send(4, owned(int'(model.vertex_count) - 1), 14);
      send(5, owned(int'(model.vertex_count)), 15);
      send(6, model.vertex_base - 1, 16);
      send(7, model.vertex_base + 2048, 17);
      send(0, {~model.vertex_base[31:11], 11'd5}, 18);
      send(1, {model.vertex_base[31:12], ~model.vertex_base[11], 11'd5}, 18);
      send(2, {~model.vertex_base[31], model.vertex_base[30:11], 11'd5}, 18);
      for (int i = 0; i < 300; i++) begin
        vertex = random_chance(50) ? owned(random_below(VERTICES)) :
                 random_chance(50) ? random32() : (owned(random_below(VERTICES)) ^ (32'h800 << random_below(21)));
        send(random_below(8), vertex, random_distance() + 100, random_below(2));
      end
      finish_traffic_round($sformatf("ownership with VERTEX_COUNT %0h", counts[c]));
    end

    // Updates in IDLE are dropped and counted
    for (int i = 0; i < 40; i++)
      send(random_below(8), owned(random_below(VERTICES)), 1, random_below(3));
    wait_lanes_idle();
    wait_clk(20);
    check_registers("updates in IDLE");
    clear_flags();
    check_registers("after CLEAR");

    // Traffic running across the start and end transfers
    reg_write_model(ADDR_VERTEX_COUNT, 32'h800);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 800; i++)
        send(random_below(8), owned(random_below(VERTICES)), random_distance() >> round, random_below(4));
      wait_clk(10 + random_below(40));
      start_round();
      wait_clk(20 + random_below(60));
      end_round();
      wait_lanes_idle();
      wait_clk(10);
      check_registers($sformatf("traffic across transfers %0d", round));
    end

    // Start offered during a round
    for (int phase = PHASE_RELAX; phase <= PHASE_DRAIN; phase++)
      early_start_round(phase);
  endtask

  // FRONTIER BACKPRESSURE
  task automatic test_frontier();
    int count;
    int locals [$];
    setup(32'h0770_0000);
    for (int round = 0; round < 6; round++) begin
      front_ready_percent = round == 0 ? 100 : round == 1 ? 50 : round == 2 ? 10 : 70;
      start_round();
      for (int row = 0; row < 40; row++) begin
        count = (row + round) % 9;
        for (int bank = 0; bank < 8; bank++)
          if (bank < count || (round >= 3 && random_chance(40)))
            send(random_below(8), owned(8 * (row * 5 + round) + (round % 2 ? 7 - bank : bank)),
                 random_distance() >> round, random_below(2));
      end
      if (round == 5)
        for (int i = 0; i < 3000; i++)
          send(random_below(8), owned(random_below(VERTICES)), random_distance() >> 8);
      wait_lanes_idle();
      if (round == 4) begin
        front_ready_percent = 0;
        fork
          end_round();
          begin
            wait_clk(300);
            front_ready_percent = 60;
          end
        join
        check_registers("frontier stall");
      end else begin
        finish_traffic_round($sformatf("frontier round %0d", round));
      end
    end
    front_ready_percent = 100;
  endtask

  // REGISTER PORT
  // Reads both event counters and STATUS around a CLEAR. STATUS bit 9 must stay low, because
  // the counters cannot come near all ones from the ports within a run.
  task automatic check_event_counters(string where, bit cleared);
    logic [31:0] misrouted;
    logic [31:0] dropped;
    logic [31:0] status;
    reg_read(ADDR_MISROUTED_COUNT, misrouted);
    reg_read(ADDR_DROPPED_COUNT, dropped);
    reg_read(ADDR_STATUS, status);
    if (status[STATUS_SATURATED])
      error($sformatf("%s: STATUS %08h has bit 9 set, MISROUTED_COUNT %0d, DROPPED_COUNT %0d",
                      where, status, misrouted, dropped));
    if (cleared && (misrouted != 0 || dropped != 0 || status[7:4] != 0))
      error($sformatf("%s: MISROUTED_COUNT %0d, DROPPED_COUNT %0d, STATUS %08h after CLEAR", where,
                      misrouted, dropped, status));
    if (!cleared && (misrouted == 0 || dropped == 0 || status[5:4] != 2'b11))
      error($sformatf("%s: MISROUTED_COUNT %0d, DROPPED_COUNT %0d, STATUS %08h before CLEAR",
                      where, misrouted, dropped, status));
  endtask

  // CLEAR AT A KNOWN EDGE
  // Releases 1.0 to 1.3 lose the events of the CLEAR's own edge, and stepping B1 keeps them. The
  // bench learns of a CLEAR only when its access completes, so these cases find the edge at
  // which it acts and put exactly one event on it.
  function automatic string stepping_name();
    return stepping == "" ? "release" : stepping;
  endfunction

  function automatic logic [31:0] event_vertex(bit misrouted);
    return misrouted ? {~model.vertex_base[31:11], 11'd5} : owned(5);
  endfunction

  // A CLEAR that reaches the core during a reset waits out the reset and the register hold-off
  // after it. A round end held through the reset is answered at the first edge after the reset
  // as an end without start, before the CLEAR, and a second end is raised to be answered at the
  // CLEAR's own edge.
  task automatic clear_after_core_reset();
    string where;
    logic [31:0] value;
    bit done;
    int ends_before;
    longint unsigned first_edge;
    longint unsigned clear_edge;
    longint unsigned first_end_cycle;
    bit first_without_start;
    realtime clear_edge_time;
    where = "CLEAR raised in a core reset";
    wait_lanes_idle();
    @(negedge clk);
    rst_n = 1'b0;
    while (core_low_edges < 3)
      @(negedge clk);
    round_end_valid = 1'b1;
    ends_before = end_count;
    @(negedge reg_clk);
    fork
      reg_access(1'b1, ADDR_CONTROL, 32'h2, value, done, 1);
      begin
        wait_clk(40);
        rst_n = 1'b1;
        for (int waited = 0; end_count == ends_before && waited < ROUND_TIMEOUT; waited++)
          @(negedge clk);
        round_end_valid = 1'b0;
        first_end_cycle = end_cycle;
        first_without_start = last_end_without_start;

        // Second end, raised in the cycle before the CLEAR's edge
        clear_edge = core_release_cycle + 2 + HOLDOFF_CYCLES;
        while (cycle + 1 < clear_edge)
          @(negedge clk);
        round_end_valid = 1'b1;
        @(posedge clk);
        clear_edge_time = $realtime;
        for (int waited = 0; end_count == ends_before + 1 && waited < ROUND_TIMEOUT; waited++)
          @(negedge clk);
        round_end_valid = 1'b0;
      end
    join

    // The core leaves reset at the second edge with rst_n high
    first_edge = core_release_cycle + 2;
    if (end_count != ends_before + 2 || !first_without_start || !last_end_without_start)
      error($sformatf("%s: %0d end transfers, end without start %0d and %0d", where,
                      end_count - ends_before, first_without_start, last_end_without_start));
    else if (first_end_cycle != first_edge + 1 || end_cycle != clear_edge + 1)
      error($sformatf("%s: end transfers at edges %0d and %0d, expected %0d and %0d", where,
                      first_end_cycle, end_cycle, first_edge + 1, clear_edge + 1));
    if (!done || access_ack_time <= clear_edge_time)
      error($sformatf("%s: CLEAR acknowledged at %0.3f ns, first edge after the hold-off at %0.3f ns",
                      where, access_ack_time, clear_edge_time));
    model.clear_at(clear_edge);
    reg_read(ADDR_STATUS, value);
    if (value[STATUS_END_WITHOUT_START] != model.clear_keeps_edge)
      error($sformatf("%s: STATUS %08h on stepping %s", where, value, stepping_name()));
    check_registers(where);
  endtask

  // Waits for a falling reg_clk edge that stands where an earlier one stood against clk, to
  // within one step of the two clocks' phase. Every edge does when the clk period divides 10 ns.
  task automatic wait_reg_point(realtime point, output bit found);
    localparam real POINT_TOLERANCE_NS = 0.008;
    realtime distance;
    found = 0;
    for (int waited = 0; waited < 1000 && !found; waited++) begin
      @(negedge reg_clk);
      distance = $realtime - clk_rise_time - point;
      if (distance < 0)
        distance = -distance;
      if (distance > period_ns / 2.0)
        distance = period_ns - distance;
      found = distance < POINT_TOLERANCE_NS;
    end
    if (!found)
      error("no reg_clk edge at the point of the first read");
  endtask

  // Finds the number of clk edges from a request raised at a falling reg_clk edge to the edge at
  // which it acts, from a read of the counter against one counted event in every cycle. The read
  // returns the count before its edge. The first call takes the next reg_clk edge and gives its
  // point, later calls wait for that point. Gives -1 when the read cannot be placed.
  task automatic find_access_edge(bit misrouted, bit first, inout realtime point,
                                  output longint offset);
    localparam int STREAM = 32;
    logic [15:0] address;
    logic [31:0] count_before;
    logic [31:0] value;
    bit done;
    bit found;
    int seen;
    address = misrouted ? ADDR_MISROUTED_COUNT : ADDR_DROPPED_COUNT;
    offset = -1;
    reg_read(address, count_before);
    if (first) begin
      @(negedge reg_clk);
      point = $realtime - clk_rise_time;
    end else begin
      wait_reg_point(point, found);
      if (!found)
        return;
    end
    logged_transfers.delete();
    logging_transfers = 1;
    for (int i = 0; i < STREAM; i++)
      send(0, event_vertex(misrouted), 32'd7);
    reg_access(1'b0, address, 32'd0, value, done, 1);
    wait_lanes_idle();
    logging_transfers = 0;
    seen = int'(value - count_before);
    if (logged_transfers.size() != STREAM ||
        logged_transfers[STREAM - 1] != logged_transfers[0] + STREAM - 1) begin
      error($sformatf("counter read: %0d of %0d events, not one a cycle", logged_transfers.size(),
                      STREAM));
      return;
    end
    if (seen < 1 || seen >= STREAM) begin
      error($sformatf("counter read of %04h saw %0d of %0d events", address, seen, STREAM));
      return;
    end
    offset = longint'(logged_transfers[seen - 1] + COUNT_DELAY + 1) - longint'(access_start_cycle);
  endtask

  // The CLEAR is raised at the same reg_clk point as the read that found the edge, so it acts
  // that many edges after its request. Its event takes the same counter path as the read's
  // events, so the counter's own delay drops out. The edge is found again afterwards, and the
  // case is judged only when it has not moved.
  task automatic clear_on_event(bit misrouted);
    string where;
    logic [15:0] address;
    int flag;
    realtime point;
    longint offset_before;
    longint offset_after;
    longint unsigned clear_edge;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] value;
    bit done;
    bit found;
    where = misrouted ? "CLEAR at a misrouted update in RELAX"
                      : "CLEAR at a dropped update in IDLE";
    address = misrouted ? ADDR_MISROUTED_COUNT : ADDR_DROPPED_COUNT;
    flag = misrouted ? STATUS_MISROUTED : STATUS_DROPPED;
    for (int attempt = 0; attempt < 3; attempt++) begin
      find_access_edge(misrouted, 1, point, offset_before);
      if (offset_before < 0)
        return;

      // CLEAR and one event counted at its edge
      wait_reg_point(point, found);
      if (!found)
        return;
      logged_transfers.delete();
      logging_transfers = 1;
      fork
        reg_access(1'b1, ADDR_CONTROL, 32'h2, value, done, 1);
        begin
          wait (reg_req);
          clear_edge = access_start_cycle + longint'(offset_before);
          while (cycle + COUNT_DELAY + 2 < clear_edge)
            @(negedge clk);
          @(posedge clk);
          #(period_ns / 4.0);
          send(0, event_vertex(misrouted), 32'd7);
        end
      join
      wait_lanes_idle();
      logging_transfers = 0;
      if (logged_transfers.size() != 1 || logged_transfers[0] + COUNT_DELAY != clear_edge) begin
        error($sformatf("%s: event transfer at edge %0d, CLEAR at edge %0d", where,
                        logged_transfers.size() == 0 ? 0 : logged_transfers[0], clear_edge));
        return;
      end
      model.clear_at(clear_edge);
      reg_read(address, count);
      reg_read(ADDR_STATUS, status);

      find_access_edge(misrouted, 0, point, offset_after);
      if (offset_after == offset_before) begin
        note($sformatf("%s: the request acts %0d edges after it is raised, as the counter sees it",
                       where, offset_before));
        if (count != 32'(model.clear_keeps_edge) || status[flag] != model.clear_keeps_edge)
          error($sformatf("%s: count %0d, STATUS %08h on stepping %s", where, count, status,
                          stepping_name()));
        check_registers(where);
        return;
      end
      note($sformatf("%s: access edge moved from %0d to %0d edges, case repeated", where,
                     offset_before, offset_after));
      clear_flags();
    end
    error($sformatf("%s: access edge never held still", where));
  endtask

  task automatic test_registers();
    logic [15:0] unmapped [$] = '{16'h0001, 16'h0002, 16'h0003, 16'h000D, 16'h0015, 16'h0024,
                                  16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8000, 16'h8008,
                                  16'h800C, 16'hFFFC};
    logic [15:0] read_only [$] = '{ADDR_ID, ADDR_STATUS, ADDR_CHANGED_COUNT, ADDR_MISROUTED_COUNT,
                                   ADDR_DROPPED_COUNT};
    logic [31:0] value;
    longint unsigned writes_before;
    reset_all();
    check_registers("reset values");

    // Identifier of the stepping
    reg_read(ADDR_ID, value);
    if (value != (stepping == "b1" ? ID_VALUE_B1 : stepping == "b0" ? ID_VALUE_B0 : ID_VALUE))
      error($sformatf("ID reads %08h on stepping %s", value, stepping_name()));

    // Unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      if (value != 0)
        error($sformatf("unmapped address %04h reads %08h", unmapped[i], value));
      reg_write_raw(unmapped[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i])
      reg_write_raw(read_only[i], 32'hFFFF_FFFE);
    check_registers("after writes to unmapped and read-only addresses");

    // Read-write registers
    for (int i = 0; i < 6; i++) begin
      value = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : random32();
      reg_write_model(ADDR_VERTEX_BASE, value);
      reg_write_model(ADDR_VERTEX_COUNT, ~value);
      reg_write_model(ADDR_ROUND, value ^ 32'h5555_5555);
      check_registers($sformatf("read-write pattern %0d", i));
    end
    reg_write_model(ADDR_VERTEX_BASE, 32'h0040_0000);
    reg_write_model(ADDR_VERTEX_COUNT, 32'h800);
    reg_write_model(ADDR_ROUND, 32'hFFFF_FFFE);
    run_init("registers INIT");

    // Writes outside IDLE, INIT in RELAX and in DRAIN, ROUND wraps
    start_round();
    expect_register(ADDR_STATUS, "STATUS in RELAX");
    reg_write_model(ADDR_VERTEX_BASE, 32'h1111_1800);
    reg_write_model(ADDR_VERTEX_COUNT, 32'h10);
    writes_before = sutton_tb_pkg::init_write_count;
    reg_write_raw(ADDR_CONTROL, 32'h1);
    model.init_ignored();
    for (int i = 0; i < 200; i++)
      send(i % 8, owned(8 * i + i % 8), 77 + i);
    wait_lanes_idle();
    front_ready_percent = 0;
    fork
      end_round();
      begin
        wait_clk(60);
        reg_read(ADDR_STATUS, value);
        if (value != model.status(PHASE_DRAIN))
          error($sformatf("STATUS %08h in DRAIN, model %08h", value, model.status(PHASE_DRAIN)));
        reg_read(ADDR_CHANGED_COUNT, value);
        if (value > 200)
          error($sformatf("CHANGED_COUNT %0d in DRAIN", value));
        reg_write_raw(ADDR_CONTROL, 32'h1);
        reg_write_raw(ADDR_VERTEX_COUNT, 32'h20);
        front_ready_percent = 100;
      end
    join
    if (sutton_tb_pkg::init_write_count != writes_before)
      error("INIT outside IDLE wrote the SRAMs");
    check_registers("after writes outside IDLE");

    // End without start
    reg_write_model(ADDR_ROUND, 32'h77);
    end_round();
    if (!last_end_without_start)
      error("end without start not seen as such");
    check_registers("end without start");

    // Counters, sticky flags and CLEAR
    for (int i = 0; i < 25; i++)
      send(i % 8, owned(i), 5);
    wait_lanes_idle();
    start_round();
    reg_write_model(ADDR_VERTEX_BASE, 32'h0);
    for (int i = 0; i < 33; i++)
      send(i % 8, 32'h0800_0000 + i, 5);
    finish_traffic_round("counters");
    reg_write_model(ADDR_CONTROL, 32'h0);
    check_registers("CONTROL zero write");
    check_event_counters("counters", 0);
    clear_flags();
    check_registers("after CLEAR");
    check_event_counters("counters", 1);

    // STATUS in FLUSH: a backlog of distinct vertices in one bank keeps the tile in FLUSH for
    // about 30 cycles, and the read is made at once
    start_round();
    for (int i = 0; i < 200; i++)
      send(i % 8, owned(8 * random_below(ROWS) + 3), random_distance());
    wait_lanes_idle();
    fork
      end_round();
      begin
        bit done;
        reg_access(1'b0, ADDR_STATUS, 32'd0, value, done, 1);
        if (value != model.status(PHASE_FLUSH))
          error($sformatf("STATUS %08h in FLUSH, model %08h", value, model.status(PHASE_FLUSH)));
      end
    join
    check_registers("after FLUSH");

    // ROUND accessed while a round ends, the end moving one clk cycle per step against a fixed
    // access. A read returns the old value when it takes effect at or before the completion
    // edge, so the write of the next step is incremented exactly when that read was old.
    begin
      bit read_old [ROUND_STEPS];
      bit seen_old;
      bit seen_new;
      logic [31:0] base;
      logic [31:0] written;
      seen_old = 0;
      seen_new = 0;
      for (int step = 0; step < ROUND_STEPS; step++) begin
        for (int write = 0; write < 2; write++) begin
          bit done;
          base = 32'h100 * (step + 1);
          written = 32'h0A00_0000 + 32'h100 * step;
          reg_write_model(ADDR_ROUND, base);
          start_round();
          wait_clk(10);
          @(negedge reg_clk);
          fork
            begin
              wait_clk(step);
              end_round();
            end
            begin
              wait_reg_clk(2);
              reg_access(write == 1, ADDR_ROUND, written, value, done, 1);
            end
          join
          if (write == 0) begin
            if (value != base && value != base + 1)
              error($sformatf("ROUND read %08h at a round end, before %08h", value, base));
            read_old[step] = value == base;
            seen_old |= read_old[step];
            seen_new |= !read_old[step];
            model.round = base + 1;
          end else begin
            reg_read(ADDR_ROUND, value);
            if (step > 0 && read_old[step - 1] && value != written + 1)
              error($sformatf("ROUND %08h after writing %08h before a round end (step %0d)",
                              value, written, step));
            if (step > 0 && !read_old[step - 1] && value != written)
              error($sformatf("ROUND %08h after writing %08h at or after a round end (step %0d)",
                              value, written, step));
            model.round = value;
          end
          check_registers("ROUND access at round end");
        end
      end
      if (!seen_old || !seen_new)
        error("ROUND accesses did not reach both sides of the round end");
    end

    // CLEAR at a known edge with one event on it
    clear_after_core_reset();
    run_init("INIT after the CLEAR in a core reset");
    start_round();
    clear_on_event(1);
    end_round();
    clear_on_event(0);
    check_registers("after CLEAR at known edges");
  endtask

  // INIT AGAINST THE START TRANSFER
  task automatic test_init();
    int marks [$];
    int start_offsets [4] = '{0, 1, 60, 126};
    longint unsigned writes_before;
    realtime request_time;
    logic [31:0] value;
    setup(32'h0000_1000);
    for (int i = 0; i < 8; i++)
      marks.push_back(100 + 37 * i);

    for (int offset = 0; offset < 44; offset++) begin
      // Known distances that an INIT would undo
      start_round();
      foreach (marks[i])
        send(i, owned(marks[i]), 100);
      finish_traffic_round("INIT race set-up");

      writes_before = sutton_tb_pkg::init_write_count;
      fork
        reg_write_raw(ADDR_CONTROL, 32'h1);
        begin
          while (!reg_req)
            @(negedge clk);
          request_time = $realtime;
          wait_clk(offset);
          start_round();
        end
      join

      if (sutton_tb_pkg::init_write_count == writes_before) begin
        model.init_ignored();
      end else if (sutton_tb_pkg::init_write_count - writes_before >= 1024 &&
                   sutton_tb_pkg::last_init_write_time <= start_time) begin
        model.init_done();
      end else begin
        error($sformatf("INIT at start offset %0d: %0d SRAM writes, last at %0.3f, start at %0.3f",
                        offset, sutton_tb_pkg::init_write_count - writes_before,
                        sutton_tb_pkg::last_init_write_time, start_time));
      end
      foreach (marks[i])
        send(7 - i, owned(marks[i]), 200);
      finish_traffic_round($sformatf("INIT race offset %0d", offset));
      clear_flags();
    end

    // INIT needed after a core reset, cleared by INIT
    core_reset();
    wait_clk(10);
    check_registers("INIT needed after core reset");
    run_init("INIT after core reset");
    check_registers("after INIT");
    for (int round = 0; round < 3; round++) begin
      start_round();
      for (int i = 0; i < 400; i++)
        send(random_below(8), owned(random_below(VERTICES)), random_distance() >> round, random_below(2));
      finish_traffic_round($sformatf("rounds after INIT %0d", round));
    end

    // Start held through INIT
    // The start is raised at each offset after round_start_ready has fallen for the INIT, and
    // CHANGED_COUNT is read while it waits. The INIT is not a round, so the count of the last
    // round must stay.
    foreach (start_offsets[k]) begin
      string where;
      int local_index;
      int starts_before;
      int changed;
      int waited;
      where = $sformatf("start held from INIT cycle %0d", start_offsets[k]);

      // Last round with a frontier
      start_round();
      for (int i = 0; i < 60; i++) begin
        local_index = random_below(VERTICES);
        send(random_below(8), owned(local_index), model.distance[local_index] >> 1, random_below(2));
      end
      finish_traffic_round({where, ", set-up"});
      changed = int'(model.changed_count);
      if (changed == 0)
        error({where, ": set-up round left no frontier"});
      writes_before = sutton_tb_pkg::init_write_count;
      starts_before = start_count;

      // INIT, held start and read
      fork
        reg_write_raw(ADDR_CONTROL, 32'h1);
        begin
          waited = 0;
          while (round_start_ready) begin
            @(negedge clk);
            waited++;
            if (waited > 2 * TRANSFER_CYCLES) begin
              error({where, ": round_start_ready stayed high after CONTROL.INIT"});
              break;
            end
          end
          model.init_begin();
          fork
            begin
              wait_clk(start_offsets[k]);
              start_round();
            end
            begin
              reg_read(ADDR_CHANGED_COUNT, value);
              if (start_count != starts_before)
                error({where, ": CHANGED_COUNT read did not complete during INIT"});
              else if (value != changed)
                error($sformatf("%s: CHANGED_COUNT %0d during INIT, model %0d", where, value,
                                changed));
            end
          join
        end
      join

      // Start after the last INIT write
      if (sutton_tb_pkg::init_write_count - writes_before < 1024)
        error($sformatf("%s: %0d INIT writes", where, sutton_tb_pkg::init_write_count - writes_before));
      if (start_count != starts_before + 1)
        error($sformatf("%s: %0d start transfers", where, start_count - starts_before));
      if (start_time <= sutton_tb_pkg::last_init_write_time)
        error($sformatf("%s: start taken at %0.3f ns, last INIT write at %0.3f ns", where,
                        start_time, sutton_tb_pkg::last_init_write_time));
      model.init_done();
      check_registers({where, ", round open"});

      // Round after INIT
      for (int i = 0; i < 200; i++)
        send(random_below(8), owned(random_below(VERTICES)), random_distance(), random_below(2));
      finish_traffic_round({where, ", round"});
    end

    run_init("INIT between rounds");
    reg_read(ADDR_STATUS, value);
    probe_round(marks, "probe after INIT");
  endtask

  // CORE RESET IN EACH PHASE
  // The sequencer and the router keep their requests up across the reset, and an update and a
  // register access start in the first cycle after it.
  task automatic core_reset_with_access(int cycles, logic [31:0] base, int update_delay);
    logic [31:0] value;
    bit done;
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(cycles - 1);
    @(posedge clk);
    send(random_below(8), random32(), 9, update_delay);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_access(1'b1, ADDR_VERTEX_BASE, base, value, done, 1);
    if (access_ack_time <= first_access_time())
      error($sformatf("write in the first cycle after a core reset acknowledged at %0.3f ns, hold-off ends at %0.3f ns",
                      access_ack_time, first_access_time()));
    model.write_register(ADDR_VERTEX_BASE, base, 1);
    wait_lanes_idle();
  endtask

  task automatic recover(string where);
    check_registers(where);
    if (model.init_needed != 1)
      error($sformatf("%s: INIT needed not set in the model", where));
    run_init({where, " INIT"});
    start_round();
    for (int i = 0; i < 300; i++)
      send(random_below(8), owned(random_below(VERTICES)), random_distance(), random_below(2));
    finish_traffic_round({where, " round"});
    clear_flags();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    setup();

    for (int pass = 0; pass < 2; pass++) begin
      int cycles;
      cycles = pass == 0 ? CORE_RESET_CYCLES : CORE_RESET_CYCLES + 5;

      // RELAX with backlogged lanes: every lane on one bank
      start_round();
      for (int i = 0; i < 400; i++)
        send(i % 8, owned(8 * random_below(ROWS) + 3), random_distance());
      wait_clk(60 + 17 * pass);
      if (upd_ready == 8'hFF)
        note("lanes not backlogged before the reset");
      core_reset_with_access(cycles, 32'h0001_0000, pass);
      recover("reset in RELAX");

      // FLUSH: the reset follows round_end_valid closely
      start_round();
      for (int i = 0; i < 200; i++)
        send(i % 8, owned(random_below(VERTICES)), random_distance());
      wait_lanes_idle();
      fork
        end_round();
        begin
          wait_clk(2 + pass);
          core_reset_with_access(cycles, 32'h0002_0000, 1 - pass);
        end
      join
      recover("reset in FLUSH");

      // DRAIN with the frontier held
      start_round();
      for (int i = 0; i < 300; i++)
        send(i % 8, owned(random_below(VERTICES)), random_distance());
      wait_lanes_idle();
      front_ready_percent = 20;
      fork
        end_round();
        begin
          wait_clk(40 + 13 * pass);
          core_reset_with_access(cycles, 32'h0003_0000, 2 * pass);
        end
      join
      front_ready_percent = 100;
      recover("reset in DRAIN");

      // INIT
      reg_write_raw(ADDR_CONTROL, 32'h1);
      model.init_begin();
      wait_clk(20 + 50 * pass);
      core_reset_with_access(cycles, 32'h0004_0000, 0);
      recover("reset in INIT");

      // IDLE with updates arriving
      for (int i = 0; i < 100; i++)
        send(random_below(8), owned(random_below(VERTICES)), 1, random_below(2));
      wait_clk(20);
      core_reset_with_access(cycles, 32'h0005_0000, 3 * pass);
      recover("reset in IDLE");
    end

    // Start held from the first cycles after a reset
    // round_start_valid rises during the reset (offset -1), with rst_n or up to three cycles
    // later, and is held. Updates to vertices outside the default range arrive at the same time,
    // so the counters show the phase at each of their edges: dropped before the start, misrouted
    // after it.
    for (int offset = -1; offset < 4; offset++) begin
      string where;
      int starts_before;
      int waited;
      where = $sformatf("start held from cycle %0d after a core reset", offset);
      starts_before = start_count;

      // Reset with the start raised
      @(negedge clk);
      rst_n = 1'b0;
      wait_clk(CORE_RESET_CYCLES - 2);
      if (offset < 0)
        round_start_valid = 1'b1;
      wait_clk(2);
      rst_n = 1'b1;
      for (int lane = 0; lane < 8; lane++)
        send(lane, 32'h0040_0000 + 32'(lane), 20 + lane, lane);
      if (offset > 0)
        wait_clk(offset);
      round_start_valid = 1'b1;

      // Start transfer
      waited = 0;
      while (start_count == starts_before) begin
        @(negedge clk);
        waited++;
        if (waited > RESET_START_CYCLES) begin
          error($sformatf("%s: no start transfer in %0d cycles", where, RESET_START_CYCLES));
          break;
        end
      end
      round_start_valid = 1'b0;
      if (start_count != starts_before + 1)
        error($sformatf("%s: %0d start transfers", where, start_count - starts_before));
      wait_lanes_idle();
      wait_clk(4);
      check_registers({where, ", round open"});

      // Round end and a full round after INIT
      end_round();
      check_registers({where, ", round end"});
      recover(where);
    end

    // Start and end held together from the first cycles after a reset
    // Both rise during the reset (offset -1), with rst_n or up to three cycles later, while
    // round_start_ready is still low from the reset, and are held until their transfers. The
    // start must win, and the end must then close that round: FLUSH lowers upd_ready, DRAIN
    // sends an empty frontier, round_end_ready pulses once and ROUND counts the round.
    for (int offset = -1; offset < 4; offset++) begin
      string where;
      int starts_before;
      int ends_before;
      int end_pulses;
      int frontier_beats;
      int tail;
      bit flush_seen;
      where = $sformatf("start and end held from cycle %0d after a core reset", offset);
      run_init({where, ", INIT"});
      starts_before = start_count;
      ends_before = end_count;

      // Reset with both requests raised
      @(negedge clk);
      rst_n = 1'b0;
      while (core_low_edges < 3)
        @(negedge clk);
      if (offset < 0) begin
        round_start_valid = 1'b1;
        round_end_valid = 1'b1;
      end
      while (core_low_edges < CORE_RESET_CYCLES)
        @(negedge clk);
      rst_n = 1'b1;
      if (offset > 0)
        wait_clk(offset);
      round_start_valid = 1'b1;
      round_end_valid = 1'b1;

      // Sequencer and port watch until 20 cycles after the end transfer
      end_pulses = 0;
      frontier_beats = 0;
      flush_seen = 0;
      tail = 0;
      for (int waited = 0; tail < 20; waited++) begin
        @(negedge clk);
        if (start_count != starts_before)
          round_start_valid = 1'b0;
        if (end_count != ends_before)
          round_end_valid = 1'b0;
        if (round_end_ready)
          end_pulses++;
        if (front_valid != 0)
          frontier_beats++;
        if (start_count != starts_before && end_count == ends_before && upd_ready == 0)
          flush_seen = 1;
        if (end_count != ends_before)
          tail++;
        if (waited > ROUND_TIMEOUT) begin
          error($sformatf("%s: round not closed, %0d start and %0d end transfers", where,
                          start_count - starts_before, end_count - ends_before));
          break;
        end
      end
      round_start_valid = 1'b0;
      round_end_valid = 1'b0;

      // One round, closed by the held end
      if (start_count != starts_before + 1 || end_count != ends_before + 1)
        error($sformatf("%s: %0d start and %0d end transfers", where, start_count - starts_before,
                        end_count - ends_before));
      if (last_end_without_start)
        error($sformatf("%s: end answered as an end without start", where));
      if (end_time <= start_time)
        error($sformatf("%s: end transfer at %0.3f ns, start transfer at %0.3f ns", where, end_time,
                        start_time));
      if (!flush_seen)
        error($sformatf("%s: upd_ready never fell between the start and the end", where));
      if (end_pulses != 1)
        error($sformatf("%s: %0d round_end_ready pulses", where, end_pulses));
      if (frontier_beats != 0)
        error($sformatf("%s: front_valid high in %0d cycles, frontier empty after the reset", where,
                        frontier_beats));
      if (!round_start_ready || upd_ready != 8'hFF)
        error($sformatf("%s: not back in IDLE, round_start_ready %0b, upd_ready %02h", where,
                        round_start_ready, upd_ready));

      // ROUND counts the round and STATUS has no end without start
      reg_read(ADDR_ROUND, value);
      if (value != 32'd1)
        error($sformatf("%s: ROUND %08h after the round, expected 00000001", where, value));
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_END_WITHOUT_START])
        error($sformatf("%s: STATUS %08h has the end-without-start flag", where, value));
      check_registers({where, ", after the round"});
    end
    recover("start and end held through a core reset");
    reg_read(ADDR_STATUS, value);
  endtask

  // REGISTER PORT RESET, BOTH RESETS, RANDOM START STATES
  task automatic chaos_registers(int accesses);
    logic [15:0] addresses [5] = '{ADDR_STATUS, ADDR_ROUND, ADDR_VERTEX_COUNT, ADDR_CONTROL, 16'h0030};
    logic [31:0] value;
    bit done;
    for (int i = 0; i < accesses && chaos; i++)
      reg_access(random32() % 2 == 1, addresses[random_below(5)], random32(), value, done);
  endtask

  task automatic test_reset_port();
    logic [31:0] value;
    logic [31:0] round_value;
    bit done;
    bit read_done;
    setup(32'h0042_0000);

    // Port reset alone in mid-traffic, with an access in flight each time
    for (int offset = 0; offset < 4; offset++) begin
      start_round();
      for (int i = 0; i < 600; i++)
        send(random_below(8), owned(random_below(VERTICES)), random_distance(), random_below(2));
      round_value = model.round;
      fork
        reg_access(1'b1, ADDR_ROUND, 32'h500 + offset, value, done);
        begin
          @(negedge reg_clk);
          wait_reg_clk(1 + offset);
          port_reset();
        end
      join
      reg_access(1'b0, ADDR_ROUND, 32'd0, value, read_done, 1);
      if (done && value != 32'h500 + offset)
        error($sformatf("ROUND %08h after an acknowledged write", value));
      if (value != round_value && value != 32'h500 + offset)
        error($sformatf("ROUND %08h after a write cut by the port reset", value));
      model.round = value;
      finish_traffic_round("port reset in RELAX");
    end

    // Both resets together at their minimum length, in mid-traffic
    for (int pass = 0; pass < 2; pass++) begin
      start_round();
      for (int i = 0; i < 600; i++)
        send(random_below(8), owned(random_below(VERTICES)), random_distance());
      wait_clk(100);
      fork
        reg_access(1'b0, ADDR_STATUS, 0, value, done);
        begin
          wait_clk(3 + 20 * pass);
          fork
            core_reset();
            port_reset();
          join
          send(0, owned(5), 5);
        end
      join
      wait_lanes_idle();
      reg_read(ADDR_VERTEX_BASE, value);
      model.vertex_base = 0;
      if (value != 0)
        error($sformatf("VERTEX_BASE %08h after both resets", value));
      recover("both resets");
    end

    // Random start states: random inputs, then a reset at its minimum length
    for (int pass = 0; pass < 4; pass++) begin
      checks_on = 0;
      chaos = 1;
      fork
        wait_clk(500 + random_below(500));
        chaos_registers(12);
      join_any
      chaos = 0;
      while (reg_busy || request_pending)
        @(negedge reg_clk);
      lanes_flush();
      round_start_valid = 0;
      round_end_valid = 0;
      front_ready_percent = 100;
      fork
        if (pass != 1)
          core_reset();
        if (pass != 0)
          port_reset();
      join
      wait_clk(4);
      if (pass == 1) begin
        // The port alone was reset: it must answer before the core, left in a random state, is
        // reset too
        reg_access(1'b0, ADDR_ID, 32'd0, value, read_done, 0);
        if (value != model.id_value)
          error($sformatf("ID reads %08h after a port reset from a random state", value));
        core_reset();
        wait_clk(4);
      end
      checks_on = 1;
      send(random_below(8), random32(), 1);
      wait_lanes_idle();
      wait_clk(6);
      recover($sformatf("random start %0d", pass));
      reg_write_model(ADDR_VERTEX_BASE, 32'h0042_0000);
    end
  endtask

  // RESETS IN EACH CYCLE OF A REGISTER TRANSFER
  task automatic test_reset_transfer();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    bit done;
    realtime ack_time;
    setup();

    // Core reset in each clk cycle of a write and of a read, from the request to past the
    // acknowledge
    for (int offset = 0; offset < 2 * TRANSFER_CYCLES; offset++) begin
      bit write;
      write = offset % 2 == 0;
      previous = 32'h0012_3000 + 32'h800 * offset;
      reg_write_model(ADDR_VERTEX_BASE, previous);
      written = 32'h7700_0000 + 32'h800 * offset;
      fork
        begin
          reg_access(write, write ? ADDR_VERTEX_BASE : ADDR_VERTEX_BASE, written, value, done);
          ack_time = access_ack_time;
        end
        begin
          while (!reg_req)
            @(negedge clk);
          wait_clk(offset / 2);
          core_reset();
          if (offset % 4 == 1)
            send(offset % 8, owned(offset), 4);
        end
      join
      if (!done)
        error($sformatf("transfer cut by a core reset at offset %0d", offset));
      if (!write && value != previous && value != 0)
        error($sformatf("read during a core reset returned %08h", value));
      if (!write && ack_time < core_reset_fall_time && value != previous)
        error("read acknowledged before the core reset returned the reset value");
      wait_lanes_idle();
      reg_read(ADDR_VERTEX_BASE, value);
      if (write && ack_time < core_reset_fall_time && value != 0)
        error($sformatf("write acknowledged before the core reset kept %08h", value));
      if (write && value != 0 && value != written)
        error($sformatf("VERTEX_BASE %08h after a write cut by a core reset", value));
      model.vertex_base = value;
      check_registers($sformatf("core reset at transfer offset %0d", offset));
    end

    // Requests that reach the core while it is in reset complete after it
    for (int offset = 0; offset < 10; offset++) begin
      written = 32'h3300_0000 + 32'h800 * offset;
      fork
        core_reset(24);
        begin
          wait_clk(3 + offset);
          reg_access(1'b1, ADDR_VERTEX_BASE, written, value, done);
          ack_time = access_ack_time;
        end
      join
      if (ack_time < core_reset_release_time)
        error("access made during a core reset acknowledged before the reset ended");
      else if (ack_time <= first_access_time())
        error($sformatf("access made during a core reset acknowledged at %0.3f ns, hold-off ends at %0.3f ns",
                        ack_time, first_access_time()));
      model.vertex_base = written;
      check_registers($sformatf("access during core reset %0d", offset));
    end

    // Port reset, and both resets, in each reg_clk cycle of a write
    for (int offset = 0; offset < 14; offset++) begin
      bit both;
      both = offset >= 7;
      previous = model.round;
      written = 32'hA000 + offset;
      fork
        reg_access(1'b1, ADDR_ROUND, written, value, done);
        begin
          while (!reg_req)
            @(negedge reg_clk);
          wait_reg_clk(offset % 7);
          fork
            port_reset();
            if (both)
              core_reset();
          join
        end
      join
      reg_read(ADDR_ROUND, value);
      if (both) begin
        if (value != 0 && value != written)
          error($sformatf("ROUND %08h after both resets cut a write", value));
        if (done && value != 0)
          error("write acknowledged before both resets survived the core reset");
        model.core_reset();
      end else begin
        if (value != previous && value != written)
          error($sformatf("ROUND %08h after a port reset cut a write", value));
        if (done && value != written)
          error("acknowledged write lost");
      end
      model.round = value;
      check_registers($sformatf("port reset at transfer cycle %0d", offset));
    end
    recover("after transfer resets");
  endtask

  // RANDOM ROUNDS
  task automatic test_random();
    logic [31:0] value;
    setup(32'h0000_0000 + (random32() & 32'hFFFF_F800), 32'h600 + random_below(600));
    for (int round = 0; round < 10; round++) begin
      front_ready_percent = 30 + random_below(71);
      if (random_chance(20)) begin
        end_round();
        check_registers("random end without start");
      end
      if (random_chance(30))
        for (int i = 0; i < 20; i++)
          send(random_below(8), owned(random_below(VERTICES)), random_distance(), random_below(3));
      wait_lanes_idle();
      start_round();
      case (random_below(3))
        0:
          for (int i = 0; i < 2000; i++)
            send(random_below(8), owned(random_below(VERTICES)), random_distance() >> round, 0);
        1:
          for (int i = 0; i < 1500; i++)
            send(random_below(8), owned(random_below(24) * 8 + random_below(3)),
                 random_distance() >> round, random_below(2));
        default:
          for (int i = 0; i < 1500; i++)
            send(random_below(8), random_chance(80) ? owned(random_below(VERTICES)) : random32(),
                 random_distance() >> round, random_below(4));
      endcase
      fork
        repeat (3) begin
          wait_clk(random_below(200));
          reg_read(ADDR_STATUS, value);
          if (value[2:0] != 3'(PHASE_RELAX) && value[2:0] != 3'(PHASE_FLUSH) &&
              value[2:0] != 3'(PHASE_DRAIN) && value[2:0] != 3'(PHASE_IDLE))
            error($sformatf("STATUS %08h during a round", value));
        end
      join
      finish_traffic_round($sformatf("random round %0d", round));
      if (random_chance(30))
        clear_flags();
      if (random_chance(20))
        run_init("random INIT");
    end
  endtask

  // RUN SELECTION
  // Each test sits in its own process, so the simulator's C++ comes in pieces that compile
  // quickly.
  bit run_go;
  bit run_done;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "peak") begin
      test_peak();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "hazards") begin
      test_hazards();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "ownership") begin
      test_ownership();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "frontier") begin
      test_frontier();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "init") begin
      test_init();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_port") begin
      test_reset_port();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "reset_transfer") begin
      test_reset_transfer();
      run_done = 1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      test_random();
      run_done = 1;
    end
  end

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    upd_valid = '0;
    upd_vertex = '0;
    upd_distance = '0;
    front_ready = '1;
    round_start_valid = 1'b0;
    round_end_valid = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    front_ready_percent = 100;
    watchdog_cycles = 400000;
    model = new();
    frontier_clear();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stepping=%s", stepping))
      stepping = "";
    if (stepping == "b0")
      model.select_b0();
    if (stepping == "b1")
      model.select_b1();
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
    $display("test %s seed %0d reg_clk phase %0.2f ns%s", test_name, seed, reg_phase_ns,
             stepping == "" ? "" : {" stepping ", stepping});
    if (!(stepping inside {"", "b0", "b1"})) begin
      error($sformatf("unknown stepping %s", stepping));
      finish_run();
    end
    if (!(test_name inside {"workload", "peak", "latency", "hazards", "ownership", "frontier",
                            "registers", "init", "reset_core", "reset_port", "reset_transfer",
                            "random"})) begin
      error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_go = 1;
    wait (run_done);
    wait_clk(10);
    $display("cycles %0d, lane transfers %0d", cycle, accepted_total);
    finish_run();
  end

endmodule
