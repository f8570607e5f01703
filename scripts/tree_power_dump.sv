`timescale 1ns / 1ps

// Second top beside the locked bench, which writes no dump of its own.
module tree_power_dump;
  initial begin
    string vcd_file;
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
    $dumpfile(vcd_file);
    $dumpvars;
  end
endmodule
