// Distance SRAM of one bank with its read and write clocks gated per access.
module sutton_bank_sram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // READ AND WRITE CLOCK GATES
  // The read gate opens on a superset of the reads, so the pending-buffer match stays off its
  // enable path. A cycle without a read edge holds the last read data.
  logic read_clk;
  logic write_clk;

  sutton_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  sutton_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // A read and a write of one word at the same edge return unknown data on the written bits.
  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!test_enable) begin
      if (read_enable) begin
        assert (read_clock_enable);
      end
    end
  end

endmodule
