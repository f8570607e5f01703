// Transaction-level reference model of one Sutton-RLX tile.
package sutton_ref_pkg;

  // SIZES AND CODES
  localparam int VERTICES = 2048;
  localparam int ROWS = 256;
  localparam logic [31:0] UNREACHED = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h524C_5801;
  localparam logic [31:0] ID_VALUE_B0 = 32'h524C_5802;
  localparam logic [31:0] ID_VALUE_B1 = 32'h524C_5803;
  localparam int COUNT_DELAY = 2;         // lane transfer edge to counter and flag edge
  localparam int EVENT_HISTORY = 4096;    // edges of events kept for a late CLEAR

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_VERTEX_BASE = 16'h000C;
  localparam logic [15:0] ADDR_VERTEX_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_ROUND = 16'h0014;
  localparam logic [15:0] ADDR_CHANGED_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_MISROUTED_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_DROPPED_COUNT = 16'h0020;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_RELAX = 1;
  localparam int PHASE_FLUSH = 2;
  localparam int PHASE_DRAIN = 3;
  localparam int PHASE_INIT = 4;

  localparam int STATUS_INIT_BUSY = 3;
  localparam int STATUS_MISROUTED = 4;
  localparam int STATUS_DROPPED = 5;
  localparam int STATUS_END_WITHOUT_START = 6;
  localparam int STATUS_INIT_IGNORED = 7;
  localparam int STATUS_INIT_NEEDED = 8;
  localparam int STATUS_SATURATED = 9;

  typedef struct packed {
    logic [31:0] vertex;
    logic [31:0] distance;
  } frontier_entry_t;

  // Events acting on the event counters and sticky flags at one clk edge
  typedef struct {
    longint edge_number;
    int misrouted;
    int dropped;
    bit end_without_start;
    bit init_ignored;
  } edge_events_t;

  // TILE MODEL
  // The model sees the tile at transaction level: a round is open between the start and end
  // transfers, and FLUSH and DRAIN are part of it.
  class sutton_ref_model;
    logic [31:0] distance [VERTICES];
    bit known [VERTICES];        // distance trusted since the last INIT
    bit active [VERTICES];       // lowered in the open round

    logic [31:0] vertex_base;
    logic [11:0] vertex_count;
    logic [31:0] round;
    logic [31:0] changed_count;
    logic [31:0] misrouted_count;
    logic [31:0] dropped_count;
    logic [31:0] id_value;
    bit saturating;              // stepping B0: the event counters hold at all ones
    bit clear_keeps_edge;        // stepping B1: CLEAR keeps the events of its own edge
    longint edge_now;            // clk edge of the calls, set by the bench
    edge_events_t history [$];
    bit flag_misrouted;
    bit flag_dropped;
    bit flag_end_without_start;
    bit flag_init_ignored;
    bit init_needed;
    bit round_open;
    bit init_running;
    int applied_count;
    int unknown_touches;         // updates applied to a distance not set by INIT

    function new();
      id_value = ID_VALUE;
      saturating = 0;
      clear_keeps_edge = 0;
      edge_now = 0;
      foreach (distance[i]) begin
        distance[i] = UNREACHED;
        known[i] = 0;
        active[i] = 0;
      end
      core_reset();
    endfunction

    function void select_b0();
      id_value = ID_VALUE_B0;
      saturating = 1;
    endfunction

    function void select_b1();
      id_value = ID_VALUE_B1;
      saturating = 1;
      clear_keeps_edge = 1;
    endfunction

    // EVENT HISTORY
    // The bench learns of a CLEAR only when its access completes, well after the edge at which
    // it acted, so the events of the last edges are kept to apply it there.
    function void log_event(longint edge_number, int misrouted, int dropped,
                            bit end_without_start, bit init_ignored);
      edge_events_t entry;
      int place;
      while (history.size() != 0 && history[0].edge_number < edge_number - EVENT_HISTORY)
        void'(history.pop_front());

      // Edges come in order, except an end without start, which is logged one edge back
      place = history.size();
      while (place > 0 && history[place - 1].edge_number > edge_number)
        place--;
      if (place > 0 && history[place - 1].edge_number == edge_number) begin
        history[place - 1].misrouted += misrouted;
        history[place - 1].dropped += dropped;
        history[place - 1].end_without_start |= end_without_start;
        history[place - 1].init_ignored |= init_ignored;
        return;
      end
      entry.edge_number = edge_number;
      entry.misrouted = misrouted;
      entry.dropped = dropped;
      entry.end_without_start = end_without_start;
      entry.init_ignored = init_ignored;
      history.insert(place, entry);
    endfunction

    // CONTROL.CLEAR acting at clk edge clear_edge. Releases 1.0 to 1.3 lose the events of that
    // edge, and stepping B1 keeps them.
    function void clear_at(longint clear_edge);
      misrouted_count = 0;
      dropped_count = 0;
      flag_misrouted = 0;
      flag_dropped = 0;
      flag_end_without_start = 0;
      flag_init_ignored = 0;
      foreach (history[i]) begin
        if (history[i].edge_number < clear_edge)
          continue;
        if (history[i].edge_number == clear_edge && !clear_keeps_edge)
          continue;
        misrouted_count += 32'(history[i].misrouted);
        dropped_count += 32'(history[i].dropped);
        flag_misrouted |= history[i].misrouted != 0;
        flag_dropped |= history[i].dropped != 0;
        flag_end_without_start |= history[i].end_without_start;
        flag_init_ignored |= history[i].init_ignored;
      end
    endfunction

    // RESET AND INIT
    function void core_reset();
      foreach (known[i]) begin
        known[i] = 0;
        active[i] = 0;
      end
      vertex_base = 0;
      vertex_count = 12'h800;
      round = 0;
      changed_count = 0;
      misrouted_count = 0;
      dropped_count = 0;
      flag_misrouted = 0;
      flag_dropped = 0;
      flag_end_without_start = 0;
      flag_init_ignored = 0;
      init_needed = 1;
      round_open = 0;
      init_running = 0;
      applied_count = 0;
      unknown_touches = 0;
      history.delete();
    endfunction

    function void init_begin();
      init_running = 1;
    endfunction

    function void init_done();
      foreach (distance[i]) begin
        distance[i] = UNREACHED;
        known[i] = 1;
        active[i] = 0;
      end
      init_running = 0;
      init_needed = 0;
    endfunction

    function void init_ignored();
      flag_init_ignored = 1;
      log_event(edge_now, 0, 0, 0, 1);
    endfunction

    // OWNERSHIP
    function bit owns(logic [31:0] vertex);
      return vertex[31:11] == vertex_base[31:11] && {1'b0, vertex[10:0]} < vertex_count;
    endfunction

    function logic [31:0] vertex_of(int local_index);
      return {vertex_base[31:11], 11'(local_index)};
    endfunction

    // UPDATES
    // Called for every lane transfer, with the phase at its edge given by round_open.
    function void update(logic [31:0] vertex, logic [31:0] value);
      int local_index;
      if (!round_open) begin
        if (!(saturating && dropped_count == '1))
          dropped_count++;
        flag_dropped = 1;
        log_event(edge_now + COUNT_DELAY, 0, 1, 0, 0);
        return;
      end
      if (!owns(vertex)) begin
        if (!(saturating && misrouted_count == '1))
          misrouted_count++;
        flag_misrouted = 1;
        log_event(edge_now + COUNT_DELAY, 1, 0, 0, 0);
        return;
      end
      local_index = int'(vertex[10:0]);
      applied_count++;
      if (!known[local_index])
        unknown_touches++;
      if (value < distance[local_index]) begin
        distance[local_index] = value;
        active[local_index] = 1;
      end
    endfunction

    // ROUND HANDSHAKES
    function void start_round();
      round_open = 1;
      changed_count = 0;
    endfunction

    // Returns the frontier in the order it must leave: ascending local index. Called at the
    // edge of the end transfer. An end without start sets its flag one edge earlier, where
    // the registered round_end_ready is raised.
    function void end_round(ref frontier_entry_t frontier[$]);
      frontier.delete();
      if (!round_open) begin
        changed_count = 0;
        flag_end_without_start = 1;
        log_event(edge_now - 1, 0, 0, 1, 0);
        return;
      end
      for (int i = 0; i < VERTICES; i++) begin
        if (active[i]) begin
          frontier.push_back({vertex_of(i), distance[i]});
          active[i] = 0;
        end
      end
      changed_count = frontier.size();
      round = round + 1;
      round_open = 0;
    endfunction

    // REGISTERS
    function logic [31:0] status(int phase);
      logic [31:0] value;
      value = 0;
      value[2:0] = phase[2:0];
      value[STATUS_INIT_BUSY] = phase == PHASE_INIT;
      value[STATUS_MISROUTED] = flag_misrouted;
      value[STATUS_DROPPED] = flag_dropped;
      value[STATUS_END_WITHOUT_START] = flag_end_without_start;
      value[STATUS_INIT_IGNORED] = flag_init_ignored;
      value[STATUS_INIT_NEEDED] = init_needed;
      value[STATUS_SATURATED] = saturating && (misrouted_count == '1 || dropped_count == '1);
      return value;
    endfunction

    function int idle_phase();
      if (init_running)
        return PHASE_INIT;
      if (round_open)
        return PHASE_RELAX;
      return PHASE_IDLE;
    endfunction

    // Read as seen with the tile quiet in the given phase.
    function logic [31:0] read_register(logic [15:0] address, int phase);
      case (address)
        ADDR_ID: return id_value;
        ADDR_STATUS: return status(phase);
        ADDR_VERTEX_BASE: return {vertex_base[31:11], 11'd0};
        ADDR_VERTEX_COUNT: return {20'd0, vertex_count};
        ADDR_ROUND: return round;
        ADDR_CHANGED_COUNT: return changed_count;
        ADDR_MISROUTED_COUNT: return misrouted_count;
        ADDR_DROPPED_COUNT: return dropped_count;
        default: return 32'd0;
      endcase
    endfunction

    // Write with the tile in IDLE when idle is set. CONTROL.INIT is left to the bench, which
    // knows whether it ran.
    function void write_register(logic [15:0] address, logic [31:0] data, bit idle);
      case (address)
        ADDR_CONTROL: if (data[1]) clear_at(edge_now);
        ADDR_VERTEX_BASE: if (idle) vertex_base = {data[31:11], 11'd0};
        ADDR_VERTEX_COUNT: if (idle) vertex_count = data[11:0];
        ADDR_ROUND: round = data;
        default: ;
      endcase
    endfunction

    function int frontier_size();
      int count;
      count = 0;
      foreach (active[i])
        count += active[i];
      return count;
    endfunction
  endclass

endpackage
