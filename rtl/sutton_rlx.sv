// Sutton-RLX relaxation tile: update lanes, crossbar, eight bank pipelines, bitmap and frontier.
module sutton_rlx #(
  parameter int MERGE_INPUTS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // UPDATE LANES
  input  logic [7:0]   upd_valid,
  output logic [7:0]   upd_ready,
  input  logic [255:0] upd_vertex,
  input  logic [255:0] upd_distance,

  // FRONTIER LANES
  output logic [3:0]   front_valid,
  input  logic [3:0]   front_ready,
  output logic [127:0] front_vertex,
  output logic [127:0] front_distance,

  // ROUND HANDSHAKE
  input  logic         round_start_valid,
  output logic         round_start_ready,
  input  logic         round_end_valid,
  output logic         round_end_ready,

  // REGISTER PORT
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CORE RESET PIPELINE
  logic reset_delay;
  logic core_reset;

  always_ff @(posedge clk) begin
    reset_delay <= ~rst_n;
    core_reset <= reset_delay;
  end

  // UNIT SIGNALS
  logic              accept;
  logic              keep;
  logic [20:0]       vertex_base;
  logic [11:0]       vertex_count;

  logic [7:0]        head_valid;
  logic [7:0][10:0]  head_index;
  logic [7:0][31:0]  head_distance;
  logic [7:0]        head_pop;
  logic [7:0]        misrouted;
  logic [7:0]        dropped;
  logic [7:0]        ingress_busy;
  logic [7:0]        ingress_request;

  logic [7:0][31:0]  lane_distance;
  logic [7:0]        bank_valid;
  logic [7:0][7:0]   bank_vertex;
  logic [7:0][7:0]   bank_merge;
  logic              crossbar_busy;
  logic              crossbar_request;

  logic [7:0]        merge_valid;
  logic [7:0][7:0]   merge_vertex;
  logic [7:0][31:0]  merge_distance;
  logic [7:0]        merge_busy;
  logic [7:0]        merge_request;

  logic [7:0]        set_valid;
  logic [7:0][7:0]   set_vertex;
  logic [7:0][63:0]  read_data;
  logic [7:0]        bank_busy;
  logic [7:0]        bank_request;

  logic [7:0][255:0] active;
  logic [7:0]        bitmap_request;
  logic              bitmap_clear;

  logic              drain_start;
  logic              drain_done;
  logic [2:0]        emitted;
  logic [7:0]        clear_bank;
  logic [7:0]        clear_row;
  logic              read_enable;
  logic [6:0]        read_word;
  logic              scanner_request;

  logic              init_write;
  logic [6:0]        init_word;
  logic              init_request;
  logic [2:0]        phase;
  logic              round_started;
  logic              round_completed;
  logic              end_without_start;
  logic              init_ignored;
  logic              init_done;

  logic              request_level;
  logic              request_write;
  logic [15:0]       request_address;
  logic [31:0]       request_data;
  logic              acknowledge_level;
  logic [31:0]       register_data;

  // CLOCK GATES
  // Every enable is registered unit state, at most one unit input, and the core reset, so
  // the synchronous reset reaches every gated flop.
  logic [3:0] lane_clk;
  logic       crossbar_clk;
  logic [7:0] bank_clk;
  logic [7:0] slice_clk;
  logic       scanner_clk;

  for (genvar p = 0; p < 4; p++) begin : g_lane_gate
    sutton_clock_gate u_gate (
      .clk         (clk),
      .enable      (ingress_request[2*p] | ingress_request[2*p+1] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[p])
    );
  end

  sutton_clock_gate u_crossbar_gate (
    .clk         (clk),
    .enable      (crossbar_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (crossbar_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank_gate
    sutton_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_request[b] | bank_request[b] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_slice_gate
    sutton_clock_gate u_gate (
      .clk         (clk),
      .enable      (bitmap_request[b] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[b])
    );
  end

  sutton_clock_gate u_scanner_gate (
    .clk         (clk),
    .enable      (scanner_request | core_reset),
    .test_enable (scan_en),
    .gated_clk   (scanner_clk)
  );

  // UPDATE LANES
  for (genvar i = 0; i < 8; i++) begin : g_lane
    sutton_ingress u_ingress (
      .clk           (clk),
      .lane_clk      (lane_clk[i/2]),
      .reset         (core_reset),
      .accept        (accept),
      .keep          (keep),
      .vertex_base   (vertex_base),
      .vertex_count  (vertex_count),
      .upd_valid     (upd_valid[i]),
      .upd_ready     (upd_ready[i]),
      .upd_vertex    (upd_vertex[32*i +: 32]),
      .upd_distance  (upd_distance[32*i +: 32]),
      .head_valid    (head_valid[i]),
      .head_index    (head_index[i]),
      .head_distance (head_distance[i]),
      .head_pop      (head_pop[i]),
      .misrouted     (misrouted[i]),
      .dropped       (dropped[i]),
      .busy          (ingress_busy[i]),
      .clock_request (ingress_request[i])
    );
  end

  // CROSSBAR
  sutton_crossbar #(
    .MERGE_INPUTS (MERGE_INPUTS)
  ) u_crossbar (
    .clk           (crossbar_clk),
    .reset         (core_reset),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_distance (head_distance),
    .head_pop      (head_pop),
    .lane_distance (lane_distance),
    .bank_valid    (bank_valid),
    .bank_vertex   (bank_vertex),
    .bank_merge    (bank_merge),
    .busy          (crossbar_busy),
    .clock_request (crossbar_request)
  );

  // BANK PIPELINES
  for (genvar b = 0; b < 8; b++) begin : g_bank
    sutton_merge #(
      .MERGE_INPUTS (MERGE_INPUTS)
    ) u_merge (
      .clk           (bank_clk[b]),
      .reset         (core_reset),
      .in_valid      (bank_valid[b]),
      .in_vertex     (bank_vertex[b]),
      .in_merge      (bank_merge[b]),
      .in_distance   (lane_distance),
      .out_valid     (merge_valid[b]),
      .out_vertex    (merge_vertex[b]),
      .out_distance  (merge_distance[b]),
      .busy          (merge_busy[b]),
      .clock_request (merge_request[b])
    );

    sutton_bank u_bank (
      .clk           (bank_clk[b]),
      .reset         (core_reset),
      .in_valid      (merge_valid[b]),
      .in_vertex     (merge_vertex[b]),
      .in_distance   (merge_distance[b]),
      .set_valid     (set_valid[b]),
      .set_vertex    (set_vertex[b]),
      .read_enable   (read_enable),
      .read_word     (read_word),
      .read_data     (read_data[b]),
      .init_write    (init_write),
      .init_word     (init_word),
      .busy          (bank_busy[b]),
      .clock_request (bank_request[b])
    );
  end

  // ACTIVE BITMAP AND FRONTIER
  sutton_bitmap u_bitmap (
    .slice_clk     (slice_clk),
    .reset         (core_reset),
    .clear_all     (bitmap_clear),
    .set_valid     (set_valid),
    .set_vertex    (set_vertex),
    .clear_bank    (clear_bank),
    .clear_row     (clear_row),
    .active        (active),
    .clock_request (bitmap_request)
  );

  sutton_scanner u_scanner (
    .clk            (scanner_clk),
    .reset          (core_reset),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .emitted        (emitted),
    .vertex_base    (vertex_base),
    .active         (active),
    .clear_bank     (clear_bank),
    .clear_row      (clear_row),
    .read_enable    (read_enable),
    .read_word      (read_word),
    .read_data      (read_data),
    .front_valid    (front_valid),
    .front_ready    (front_ready),
    .front_vertex   (front_vertex),
    .front_distance (front_distance),
    .clock_request  (scanner_request)
  );

  // ROUND CONTROL
  sutton_round u_round (
    .clk               (clk),
    .reset             (core_reset),
    .round_start_valid (round_start_valid),
    .round_start_ready (round_start_ready),
    .round_end_valid   (round_end_valid),
    .round_end_ready   (round_end_ready),
    .accept            (accept),
    .keep              (keep),
    .ingress_busy      (ingress_busy),
    .crossbar_busy     (crossbar_busy),
    .merge_busy        (merge_busy),
    .bank_busy         (bank_busy),
    .drain_start       (drain_start),
    .drain_done        (drain_done),
    .init_write        (init_write),
    .init_word         (init_word),
    .bitmap_clear      (bitmap_clear),
    .init_request      (init_request),
    .phase             (phase),
    .round_started     (round_started),
    .round_completed   (round_completed),
    .end_without_start (end_without_start),
    .init_ignored      (init_ignored),
    .init_done         (init_done)
  );

  // REGISTERS
  sutton_regs u_regs (
    .clk               (clk),
    .reset             (core_reset),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (register_data),
    .phase             (phase),
    .round_started     (round_started),
    .round_completed   (round_completed),
    .end_without_start (end_without_start),
    .init_ignored      (init_ignored),
    .init_done         (init_done),
    .init_request      (init_request),
    .misrouted         (misrouted),
    .dropped           (dropped),
    .emitted           (emitted),
    .vertex_base       (vertex_base),
    .vertex_count      (vertex_count)
  );

  sutton_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .read_data         (register_data)
  );

  // SCAN
  // The chains are stitched by the flow, which drives scan_out from the last flop of each.
  assign scan_out = '0;

endmodule
