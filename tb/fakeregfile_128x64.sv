// Model of the kit SRAM fakeregfile_128x64 with masked write and undefined collision bits.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import sutton_tb_pkg::*;

  logic [63:0] memory [128];
  logic [63:0] noise;
  logic [63:0] undefined_bits;
  logic [63:0] collision_mask;
  int unsigned id;

  initial begin
    id = register_sram();
    noise = 64'h5DEE_CE66_D1CE_B00C ^ {32'(id), 32'(id)};
  end

  // Undefined bits are X in a four-state simulator. A two-state simulator turns X into a
  // constant, so the noise term keeps them wrong and changing there too.
  assign undefined_bits = noise ^ {64{1'bx}};

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      record_write(id, waddr_in, wdata_in, wmask_in);
    end
  end

  // READ PORT
  // The clocks share one net in the design, so wclk is already high when a read and a write
  // meet at one edge.
  always @(posedge rclk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    collision_mask = (wen_in && wclk && waddr_in == raddr_in) ? wmask_in : 64'd0;
    if (!ren_in) begin
      rdata_out <= undefined_bits;
    end else begin
      if (collision_mask != 0)
        record_collision();
      rdata_out <= (memory[raddr_in] & ~collision_mask) | (undefined_bits & collision_mask);
    end
  end

endmodule
