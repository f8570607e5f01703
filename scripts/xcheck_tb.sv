// Four-state check that no control output of sutton_rlx is unknown once the resets have acted.
`timescale 1ns/1ps
module xcheck_tb;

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
  int           errors = 0;
  logic         checking = 1'b0;
  logic         reg_checking = 1'b0;

  sutton_rlx dut (.*);

  always #0.5 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  // CORE CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking && $isunknown({upd_ready, front_valid, round_start_ready, round_end_ready, scan_out})) begin
      errors++;
      if (errors < 10)
        $display("XCHECK unknown at %0t: upd_ready %b front_valid %b start_ready %b end_ready %b scan_out %b",
                 $time, upd_ready, front_valid, round_start_ready, round_end_ready, scan_out);
    end
  end

  // REGISTER PORT OUTPUTS
  always @(negedge reg_clk) begin
    if (reg_checking && ($isunknown(reg_ack) || (reg_ack === 1'b1 && $isunknown(reg_rdata)))) begin
      errors++;
      if (errors < 10)
        $display("XCHECK unknown at %0t: reg_ack %b reg_rdata %h", $time, reg_ack, reg_rdata);
    end
  end

  // HELD LOW IN RESET
  task automatic check_reset_levels();
    if (upd_ready !== '0 || front_valid !== '0 || round_start_ready !== 1'b0 || round_end_ready !== 1'b0) begin
      errors++;
      $display("XCHECK not low in reset at %0t: upd_ready %b front_valid %b start_ready %b end_ready %b",
               $time, upd_ready, front_valid, round_start_ready, round_end_ready);
    end
  endtask

  initial begin
    // Minimum lengths of both resets, from an all-unknown start
    repeat (8) @(posedge clk);
    #0.25;
    checking = 1'b1;
    check_reset_levels();
    @(posedge reg_clk);
    repeat (3) @(posedge reg_clk);
    #1;
    reg_checking = 1'b1;
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("XCHECK reg_ack not low in reset: %b", reg_ack);
    end
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // Idle after reset
    repeat (300) @(posedge clk);

    // One register read of STATUS
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_addr = 16'h0008;
    fork
      begin
        do
          @(negedge reg_clk);
        while (reg_ack !== 1'b1);
        if (reg_rdata !== 32'h0000_0100) begin
          errors++;
          $display("XCHECK STATUS after reset reads %h, expected 00000100", reg_rdata);
        end
        @(posedge reg_clk);
        #1;
        reg_req = 1'b0;
      end
      begin
        repeat (40) @(posedge reg_clk);
        errors++;
        $display("XCHECK no acknowledge for the STATUS read");
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown or wrong control outputs", errors);
    $finish;
  end

endmodule
