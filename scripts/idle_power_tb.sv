`timescale 1ns / 1ps

module idle_power_tb;
  localparam int WARMUP = 300;          // clk cycles of traffic before the load window
  localparam int LOAD_CYCLES = 1000;
  localparam int SETTLE = 64;           // clk cycles in IDLE before the idle window
  localparam int IDLE_CYCLES = 1000;
  localparam int TIMEOUT = 20000;

  // CLOCKS
  real period_ns;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // DUT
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
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // RANDOM UPDATES
  int unsigned state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    state = state * 32'd1664525 + 32'd1013904223;
    return state ^ (state >> 15);
  endfunction

  // Random owned vertices (base 0, all 2,048 owned) and distances below one million, as in
  // the sustained workload.
  function automatic void new_update(int lane);
    upd_vertex[32*lane +: 32] = {21'd0, 11'(random32())};
    upd_distance[32*lane +: 32] = random32() % 32'd1000000;
  endfunction

  bit traffic = 0;
  bit counting = 0;
  longint unsigned accepted = 0;

  // Inputs change at the falling edge, one update held on each lane until it is taken.
  always @(negedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (upd_valid[lane] && upd_ready[lane])
        new_update(lane);
      upd_valid[lane] = traffic;
    end
  end

  always @(posedge clk)
    if (counting)
      for (int lane = 0; lane < 8; lane++)
        accepted += (upd_valid[lane] && upd_ready[lane]);

  // REGISTER HOST
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 200) begin
        $display("IDLE_POWER FAIL no reg_ack at %04h", address);
        $finish;
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    string vcd_file;
    logic [31:0] status;
    real load_start;
    real idle_start;
    int waited;
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    upd_valid = '0;
    front_ready = '1;
    round_start_valid = 1'b0;
    round_end_valid = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int lane = 0; lane < 8; lane++)
      new_update(lane);
    repeat (16) @(negedge clk);
    repeat (6) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);

    // INIT, then poll STATUS until the phase is IDLE and INIT is done
    reg_access(1'b1, 16'h0004, 32'h1, status);
    do
      reg_access(1'b0, 16'h0008, 32'h0, status);
    while (status[2:0] != 3'd0 || status[3]);

    // FULL LOAD
    @(negedge clk);
    round_start_valid = 1'b1;
    @(posedge clk);
    while (!round_start_ready)
      @(posedge clk);
    @(negedge clk);
    round_start_valid = 1'b0;
    traffic = 1;
    repeat (WARMUP) @(negedge clk);
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    load_start = $realtime;
    counting = 1;
    repeat (LOAD_CYCLES) @(negedge clk);
    counting = 0;
    $dumpoff;
    $display("WINDOW load %0.3f %0.3f", load_start, $realtime);
    $display("FIGURE load_updates_per_cycle %0.3f", real'(accepted) / LOAD_CYCLES);

    // ROUND END AND DRAIN
    traffic = 0;
    @(negedge clk);
    round_end_valid = 1'b1;
    waited = 0;
    while (!round_end_ready) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        $display("IDLE_POWER FAIL no round end");
        $finish;
      end
    end
    @(negedge clk);
    round_end_valid = 1'b0;

    // IDLE
    reg_access(1'b0, 16'h0008, 32'h0, status);
    if (status[2:0] != 3'd0) begin
      $display("IDLE_POWER FAIL phase %0d after the round end", status[2:0]);
      $finish;
    end
    repeat (SETTLE) @(negedge clk);
    $dumpon;
    idle_start = $realtime;
    repeat (IDLE_CYCLES) @(negedge clk);
    $dumpoff;
    $display("WINDOW idle %0.3f %0.3f", idle_start, $realtime);
    $display("DRIVER DONE");
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("IDLE_POWER FAIL watchdog");
    $finish;
  end
endmodule
