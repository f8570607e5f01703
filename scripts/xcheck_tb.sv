// Four-state check that no control output of sutton_rlx is unknown once the resets have acted.
`timescale 1ns/1ps
module xcheck_tb;

  logic together_done;
  logic core_first_done;
  int   together_errors;
  int   core_first_errors;

  // CASES
  // Both cases start with every flop unknown and hold both resets low from the first cycle at
  // their minimum lengths. In core_first rst_n rises before reg_rst_n has acted, and reg_clk's
  // first edge comes late, so the front end's request stays unknown until well after the core
  // has left reset.
  xcheck_case #(.NAME("together"), .CORE_FIRST(1'b0), .REG_FIRST_EDGE_NS(5.0)) together (
    .done   (together_done),
    .errors (together_errors)
  );

  xcheck_case #(.NAME("core_first"), .CORE_FIRST(1'b1), .REG_FIRST_EDGE_NS(9.9)) core_first (
    .done   (core_first_done),
    .errors (core_first_errors)
  );

  initial begin
    wait (together_done === 1'b1 && core_first_done === 1'b1);
    if (together_errors + core_first_errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown or wrong outputs", together_errors + core_first_errors);
    $finish;
  end

endmodule

module xcheck_case #(
  parameter      NAME = "case",
  parameter bit  CORE_FIRST = 1'b0,         // rst_n released before reg_rst_n acts
  parameter real REG_FIRST_EDGE_NS = 5.0
) (
  output logic done,
  output int   errors
);

  localparam int ACCESS_TIMEOUT = 40;       // reg_clk cycles

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [7:0]   upd_valid = '0;
  logic [7:0]   upd_ready;
  logic [255:0] upd_vertex = '0;
  logic [255:0] upd_distance = '0;
  logic [3:0]   front_valid;
  logic [3:0]   front_ready = '0;
  logic [127:0] front_vertex;
  logic [127:0] front_distance;
  logic         round_start_valid = 1'b0;
  logic         round_start_ready;
  logic         round_end_valid = 1'b0;
  logic         round_end_ready;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         checking = 1'b0;
  logic         reg_checking = 1'b0;
  logic [31:0]  identifier;

  sutton_rlx dut (.*);

  initial begin
    done = 1'b0;
    errors = 0;
    if (!$value$plusargs("identifier=%h", identifier)) begin
      errors++;
      $display("XCHECK %s: no +identifier given", NAME);
    end
  end

  always #0.5 clk = ~clk;

  initial begin
    #(REG_FIRST_EDGE_NS - 5.0);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // CORE CONTROL OUTPUTS
  // An unknown or floating bit is found by reduction, because Icarus gave $isunknown a wrong
  // result in a module instantiated twice.
  always @(negedge clk) begin
    if (checking && (^{upd_ready, front_valid, round_start_ready, round_end_ready, scan_out}) === 1'bx) begin
      errors++;
      if (errors < 10)
        $display("XCHECK %s unknown at %0t: upd_ready %b front_valid %b start_ready %b end_ready %b scan_out %b",
                 NAME, $time, upd_ready, front_valid, round_start_ready, round_end_ready, scan_out);
    end
  end

  // REGISTER PORT OUTPUTS
  always @(negedge reg_clk) begin
    if (reg_checking && ((reg_ack !== 1'b0 && reg_ack !== 1'b1) || (reg_ack === 1'b1 && (^reg_rdata) === 1'bx))) begin
      errors++;
      if (errors < 10)
        $display("XCHECK %s unknown at %0t: reg_ack %b reg_rdata %h", NAME, $time, reg_ack, reg_rdata);
    end
  end

  // HELD LOW IN RESET
  task automatic check_reset_levels();
    if (upd_ready !== '0 || front_valid !== '0 || round_start_ready !== 1'b0 || round_end_ready !== 1'b0) begin
      errors++;
      $display("XCHECK %s not low in reset at %0t: upd_ready %b front_valid %b start_ready %b end_ready %b",
               NAME, $time, upd_ready, front_valid, round_start_ready, round_end_ready);
    end
  endtask

  // IDLE AFTER RESET
  // No INIT and no round may have been started by an access that the host did not make.
  task automatic check_idle_levels();
    if (upd_ready !== '1 || front_valid !== '0 || round_start_ready !== 1'b1 || round_end_ready !== 1'b0) begin
      errors++;
      $display("XCHECK %s not idle after reset at %0t: upd_ready %b front_valid %b start_ready %b end_ready %b",
               NAME, $time, upd_ready, front_valid, round_start_ready, round_end_ready);
    end
  endtask

  // REGISTER READ
  // The host raises the request after a reg_clk edge and holds it until reg_ack.
  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    int waited;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("XCHECK %s no acknowledge for the %s read", NAME, what);
    end else if (reg_rdata !== expected) begin
      errors++;
      $display("XCHECK %s %s after reset reads %h, expected %h", NAME, what, reg_rdata, expected);
    end
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    @(posedge reg_clk);
    #1;
  endtask

  initial begin
    // Core reset at its minimum length
    repeat (8) @(posedge clk);
    #0.25;
    checking = 1'b1;
    check_reset_levels();

    // Port reset at its minimum length, acting at its third reg_clk edge
    if (CORE_FIRST) begin
      rst_n = 1'b1;
      repeat (3) @(posedge reg_clk);
      #1;
      reg_checking = 1'b1;
      @(posedge reg_clk);
      #1;
    end else begin
      @(posedge reg_clk);
      repeat (3) @(posedge reg_clk);
      #1;
      reg_checking = 1'b1;
    end
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("XCHECK %s reg_ack not low in reset: %b", NAME, reg_ack);
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // A read raised as the port reset is released reaches the core in its hold-off at
    // power-up, and must wait for it.
    if (CORE_FIRST)
      expect_read(16'h0008, 32'h0000_0100, "first STATUS");

    // Idle after reset
    repeat (300) @(posedge clk);
    check_idle_levels();

    // Every register at its default
    @(posedge reg_clk);
    #1;
    expect_read(16'h0000, identifier, "ID");
    expect_read(16'h0004, 32'h0000_0000, "CONTROL");
    expect_read(16'h0008, 32'h0000_0100, "STATUS");
    expect_read(16'h000C, 32'h0000_0000, "VERTEX_BASE");
    expect_read(16'h0010, 32'h0000_0800, "VERTEX_COUNT");
    expect_read(16'h0014, 32'h0000_0000, "ROUND");
    expect_read(16'h0018, 32'h0000_0000, "CHANGED_COUNT");
    expect_read(16'h001C, 32'h0000_0000, "MISROUTED_COUNT");
    expect_read(16'h0020, 32'h0000_0000, "DROPPED_COUNT");
    check_idle_levels();
    repeat (100) @(posedge clk);
    done = 1'b1;
  end

endmodule
