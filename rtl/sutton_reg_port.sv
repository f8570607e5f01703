// Register port front end on reg_clk: request capture, acknowledge and read data.
module sutton_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,       // to the core synchronizer
  output logic        request_write,       // stable while request_level is high
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,   // from the core, asynchronous
  input  logic [31:0] read_data            // stable while acknowledge_level is high
);

  // RESET PIPELINE
  logic reset_first;
  logic port_reset;

  always_ff @(posedge reg_clk) begin
    reset_first <= ~reg_rst_n;
    port_reset <= reset_first;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_sync;

  sutton_sync acknowledge_synchronizer (
    .clk      (reg_clk),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // HANDSHAKE
  // A new request waits until the core has dropped its acknowledge, which also covers an
  // access that was cut off by port_reset and is still finishing in the core. reg_rst_n
  // itself blocks both edges of the handshake, so that nothing completes in the two cycles
  // before port_reset rises.
  logic take_request;
  logic finish_request;

  assign take_request = reg_rst_n & reg_req & ~request_level & ~acknowledge_sync & ~reg_ack;
  assign finish_request = reg_rst_n & request_level & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= finish_request;
      if (take_request)
        request_level <= 1'b1;
      else if (finish_request)
        request_level <= 1'b0;
      if (finish_request)
        reg_rdata <= read_data;
      else
        reg_rdata <= '0;
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge reg_clk) begin
    if (take_request) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

endmodule
