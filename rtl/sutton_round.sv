// Round control: phases, sequencer handshakes, flush detection, drain and INIT.
module sutton_round (
  input  logic       clk,
  input  logic       reset,

  // SEQUENCER
  input  logic       round_start_valid,
  output logic       round_start_ready,
  input  logic       round_end_valid,
  output logic       round_end_ready,

  // INGRESS
  output logic       accept,              // upd_ready allowed in the next cycle
  output logic       keep,                // RELAX, transfers at this edge are applied

  // PIPELINE STATE
  input  logic [7:0] ingress_busy,
  input  logic       crossbar_busy,
  input  logic [7:0] merge_busy,
  input  logic [7:0] bank_busy,

  // SCANNER
  output logic       drain_start,         // one-cycle pulse
  input  logic       drain_done,          // one-cycle pulse, frontier lanes empty

  // INIT
  output logic       init_write,
  output logic [6:0] init_word,
  output logic       bitmap_clear,

  // REGISTER BLOCK
  input  logic       init_request,        // CONTROL.INIT written, one-cycle pulse
  output logic [2:0] phase,
  output logic       round_started,       // pulse, clears CHANGED_COUNT
  output logic       round_completed,     // pulse, ROUND increments
  output logic       end_without_start,   // pulse
  output logic       init_ignored,        // pulse
  output logic       init_done            // pulse
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] RELAX = 3'd1;
  localparam logic [2:0] FLUSH = 3'd2;
  localparam logic [2:0] DRAIN = 3'd3;
  localparam logic [2:0] INIT = 3'd4;

  // PHASE DECODE
  logic in_idle;
  logic in_relax;
  logic in_flush;
  logic in_drain;
  logic in_init;

  assign in_idle = phase == IDLE;
  assign in_relax = phase == RELAX;
  assign in_flush = phase == FLUSH;
  assign in_drain = phase == DRAIN;
  assign in_init = phase == INIT;

  // HANDSHAKE EVENTS
  // An end in IDLE is answered only while no start is offered. In the first IDLE cycle after a
  // core reset round_start_ready is still low, and the end must not overtake a waiting start.
  logic start_taken;
  logic end_pending;
  logic idle_end;
  logic init_taken;
  logic init_last;

  assign start_taken = round_start_valid & round_start_ready;
  assign end_pending = round_end_valid & ~round_end_ready;
  assign idle_end = in_idle & end_pending & ~round_start_valid;
  assign init_taken = init_request & in_idle & ~start_taken;
  assign init_last = in_init & (&init_word);

  // FLUSH DETECTION
  // The end is sampled one cycle ahead of FLUSH (closing), so that the registered upd_ready
  // falls at the edge that enters FLUSH. The last transfer can still complete at that edge,
  // and it reaches a busy flag one cycle later, so the empty test waits two cycles.
  logic       closing;
  logic       pipeline_empty;
  logic [1:0] flush_wait;
  logic       flush_over;

  always_ff @(posedge clk) begin
    pipeline_empty <= ~(|ingress_busy | crossbar_busy | |merge_busy | |bank_busy);
  end

  assign flush_over = in_flush & (flush_wait == 2'd0) & pipeline_empty;

  // DRAIN COMPLETION
  // The scanner clock is gated, so its drain_done flop can hold a stale one from the last
  // round until drain_start reaches it. Only pulses after that edge are taken.
  logic drain_armed;
  logic drain_finished;
  logic drain_over;

  assign drain_over = in_drain & drain_finished & ~round_end_ready;

  // PHASE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      closing <= 1'b0;
      flush_wait <= '0;
      drain_armed <= 1'b0;
      drain_finished <= 1'b0;
      init_word <= '0;
    end else begin
      drain_armed <= in_drain;
      if (in_drain & drain_armed & drain_done)
        drain_finished <= 1'b1;
      if (flush_wait != 2'd0)
        flush_wait <= flush_wait - 2'd1;

      case (phase)
        IDLE: begin
          if (start_taken)
            phase <= RELAX;
          else if (init_taken) begin
            phase <= INIT;
            init_word <= '0;
          end
        end
        RELAX: begin
          if (closing) begin
            phase <= FLUSH;
            closing <= 1'b0;
            flush_wait <= 2'd2;
          end else if (round_end_valid)
            closing <= 1'b1;
        end
        FLUSH: begin
          if (flush_over) begin
            phase <= DRAIN;
            drain_finished <= 1'b0;
          end
        end
        DRAIN: begin
          if (round_end_ready)
            phase <= IDLE;
        end
        INIT: begin
          init_word <= init_word + 7'd1;
          if (init_last)
            phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // SEQUENCER OUTPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      round_start_ready <= 1'b0;
      round_end_ready <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      round_start_ready <= (in_idle & ~start_taken & ~init_taken) | (in_drain & round_end_ready)
                         | init_last;
      round_end_ready <= idle_end | drain_over;
      drain_start <= flush_over;
    end
  end

  // INGRESS CONTROL
  // accept is decoded from registers only, because the lanes register upd_ready from it.
  assign accept = ~reset & ((in_idle & ~init_request) | (in_relax & ~closing)
                          | (in_drain & round_end_ready) | init_last);
  assign keep = in_relax;

  // INIT OUTPUTS
  assign init_write = in_init;
  assign bitmap_clear = in_init;

  // EVENT PULSES
  assign round_started = start_taken;
  assign round_completed = in_drain & round_end_ready;
  assign end_without_start = idle_end;
  assign init_ignored = init_request & ~init_taken;
  assign init_done = init_last;

endmodule
