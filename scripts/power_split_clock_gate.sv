`timescale 1ns / 1ps

// The kit's latch primitive does not build in Verilator, so the power counts use this model of
// the one clock-gate cell that the RTL instantiates.
module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;

  always_latch
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
