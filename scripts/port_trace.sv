// Writes the ports of sutton_rlx at every rising edge of clk and of reg_clk, for scripts/trace_compare.
`timescale 1ns / 1ps

module port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   upd_valid,
  input logic [7:0]   upd_ready,
  input logic [255:0] upd_vertex,
  input logic [255:0] upd_distance,
  input logic [3:0]   front_valid,
  input logic [3:0]   front_ready,
  input logic [127:0] front_vertex,
  input logic [127:0] front_distance,
  input logic         round_start_valid,
  input logic         round_start_ready,
  input logic         round_end_valid,
  input logic         round_end_ready,
  input logic         reg_clk,
  input logic         reg_rst_n,
  input logic         reg_req,
  input logic         reg_write,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic         reg_ack,
  input logic [31:0]  reg_rdata,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  int core_file;
  int reg_file;
  longint unsigned core_cycles;
  longint unsigned reg_cycles;
  real core_time;
  real reg_time;

  // TRACE FILES
  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "port_trace needs +trace=PATH");
    core_file = $fopen({path, ".core"}, "w");
    reg_file = $fopen({path, ".reg"}, "w");
    if (core_file == 0 || reg_file == 0)
      $fatal(1, "port_trace cannot write %s", path);
  end

  // CORE CLOCK
  // Inputs change on the falling edge, so the rising edge sees the values that the flops take.
  // The time goes through a real variable, because Verilator 5.046 drops the fraction of
  // $realtime inside an expression.
  always @(posedge clk) begin
    core_cycles++;
    core_time = $realtime;
    $fwrite(core_file, "%0.0f %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", core_time * 1000.0,
            upd_valid, upd_ready, upd_vertex, upd_distance, front_valid, front_ready,
            front_vertex, front_distance, round_start_valid, round_start_ready, round_end_valid,
            round_end_ready, rst_n, scan_en, scan_in, scan_out);
  end

  // REGISTER CLOCK
  always @(posedge reg_clk) begin
    reg_cycles++;
    reg_time = $realtime;
    $fwrite(reg_file, "%0.0f %h %h %h %h %h %h %h\n", reg_time * 1000.0,
            reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
  end

  // END MARKERS
  // A trace without its end line comes from a run that did not reach $finish.
  final begin
    $fwrite(core_file, "end %0d\n", core_cycles);
    $fwrite(reg_file, "end %0d\n", reg_cycles);
    $fclose(core_file);
    $fclose(reg_file);
  end

endmodule

bind sutton_rlx port_trace u_port_trace (.*);
