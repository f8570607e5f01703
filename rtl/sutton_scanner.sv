// Frontier scanner: walks the active bitmap row by row and drives the four frontier lanes.
module sutton_scanner (
  input  logic              clk,            // gated, scanner and frontier lanes
  input  logic              reset,
  input  logic              drain_start,    // one-cycle pulse
  output logic              drain_done,     // one-cycle pulse
  output logic [2:0]        emitted,        // entries of the last beat, one cycle late
  input  logic [20:0]       vertex_base,
  input  logic [7:0][255:0] active,
  output logic [7:0]        clear_bank,
  output logic [7:0]        clear_row,
  output logic              read_enable,
  output logic [6:0]        read_word,
  input  logic [7:0][63:0]  read_data,
  output logic [3:0]        front_valid,
  input  logic [3:0]        front_ready,
  output logic [3:0][31:0]  front_vertex,
  output logic [3:0][31:0]  front_distance,
  output logic              clock_request
);

  // WALK STATE
  logic walking;
  logic starting;
  logic finished;

  // ROW AND GROUP FLAGS
  logic [255:0] row_any;
  logic [15:0]  group_any;

  always_comb begin
    row_any = '0;
    for (int b = 0; b < 8; b++)
      row_any = row_any | active[b];
    for (int g = 0; g < 16; g++)
      group_any[g] = |row_any[16*g +: 16];
  end

  // GROUP STAGE
  // The group flags are registered to keep the 2,048-input OR out of the search loop. A
  // stale flag is harmless because rows are only cleared behind the walk during DRAIN.
  logic [15:0] group_flags;
  logic [3:0]  group;
  logic [15:0] group_select;
  logic        group_loaded;
  logic [15:0] group_rows;

  logic [15:0] group_above;
  logic [15:0] candidates;
  logic [15:0] next_group_select;
  logic [3:0]  next_group;
  logic        candidate_any;
  logic [15:0] next_group_rows;

  always_comb begin
    for (int g = 0; g < 16; g++)
      group_above[g] = ~group_loaded | (4'(g) > group);
  end

  assign candidates = group_flags & group_above;
  assign candidate_any = |candidates;
  assign next_group_select = candidates & (~candidates + 16'd1);

  always_comb begin
    next_group = '0;
    next_group_rows = '0;
    for (int g = 0; g < 16; g++) begin
      if (next_group_select[g]) begin
        next_group = next_group | 4'(g);
        next_group_rows = next_group_rows | row_any[16*g +: 16];
      end
    end
  end

  // ROW PICK
  logic [15:0] pick_select;
  logic [3:0]  pick_offset;
  logic [15:0] rows_left;
  logic        pick;
  logic        group_empty_next;
  logic        load_group;

  assign pick_select = group_rows & (~group_rows + 16'd1);
  assign rows_left = group_rows & ~pick_select;

  always_comb begin
    pick_offset = '0;
    for (int j = 0; j < 16; j++)
      if (pick_select[j])
        pick_offset = pick_offset | 4'(j);
  end

  // READ STAGE
  // The row is also kept as two one-hot selects, so that reading its eight bits is a two-level
  // AND-OR over the bitmap instead of a 256-way mux behind a decoder.
  logic        row_valid;
  logic [7:0]  row;
  logic [15:0] row_group_select;
  logic [15:0] row_offset_select;
  logic [7:0]  row_bits;
  logic [255:0] slice [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [15:0] column;
      slice[b] = active[b];
      for (int j = 0; j < 16; j++) begin
        column[j] = 1'b0;
        for (int g = 0; g < 16; g++)
          column[j] = column[j] | (row_group_select[g] & slice[b][16*g + j]);
      end
      row_bits[b] = |(column & row_offset_select);
    end
  end

  // EMIT STAGE
  logic       emit_valid;
  logic [7:0] emit_row;
  logic [7:0] emit_bits;
  logic [7:0] emit_row_bits;                // whole row, for the clear

  logic [7:0]      lane_select [4];
  logic [3:0]      lane_valid;
  logic [7:0]      beat_bits;
  logic            last_beat;
  logic            lanes_free;
  logic            beat_leave;
  logic            emit_advance;
  logic            row_advance;

  // The k-th lowest set bit of the row goes to lane k.
  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++)
        lane_select[k][b] = emit_bits[b] & (rank == 4'(k));
      rank = rank + 4'(emit_bits[b]);
    end
    last_beat = rank <= 4'd4;
  end

  logic [2:0] beat_count;

  always_comb begin
    beat_bits = '0;
    beat_count = '0;
    for (int k = 0; k < 4; k++) begin
      lane_valid[k] = |lane_select[k];
      beat_bits = beat_bits | lane_select[k];
      beat_count = beat_count + 3'(lane_valid[k]);
    end
  end

  assign lanes_free = &(~front_valid | front_ready);
  assign beat_leave = emit_valid & lanes_free;
  assign emit_advance = ~emit_valid | (beat_leave & last_beat);
  assign row_advance = ~row_valid | emit_advance;

  assign pick = walking & ~starting & row_advance & (|group_rows);
  assign group_empty_next = pick ? ~|rows_left : ~|group_rows;
  assign load_group = walking & ~starting & group_empty_next & candidate_any;

  // SRAM READ
  // The SRAM output must belong to the row in the emit stage in every cycle, so the word is
  // read again while the row waits and the next row's word is read at the edge it moves up.
  assign read_word = emit_advance ? row[7:1] : emit_row[7:1];

  // LANE DATA
  logic [3:0][31:0] lane_vertex;
  logic [3:0][31:0] lane_distance;
  logic [31:0]      bank_distance [8];

  for (genvar b = 0; b < 8; b++) begin : g_half
    assign bank_distance[b] = emit_row[0] ? read_data[b][63:32] : read_data[b][31:0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] bank;
      bank = '0;
      lane_distance[k] = '0;
      for (int b = 0; b < 8; b++) begin
        if (lane_select[k][b]) begin
          bank = bank | 3'(b);
          lane_distance[k] = lane_distance[k] | bank_distance[b];
        end
      end
      lane_vertex[k] = {vertex_base, emit_row, bank};
    end
  end

  // FINISH
  assign finished = walking & ~starting & ~|group_rows & ~candidate_any & ~row_valid & ~emit_valid
                  & ~|clear_bank & ~|front_valid;

  // WALK REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      starting <= 1'b0;
      group_loaded <= 1'b0;
      group_rows <= '0;
      row_valid <= 1'b0;
      emit_valid <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      drain_done <= finished;

      if (drain_start) begin
        walking <= 1'b1;
        starting <= 1'b1;
        group_loaded <= 1'b0;
        group_rows <= '0;
      end else begin
        starting <= 1'b0;
        if (finished)
          walking <= 1'b0;
        if (load_group) begin
          group_loaded <= 1'b1;
          group_rows <= next_group_rows;
        end else if (pick) begin
          group_rows <= rows_left;
        end
      end

      if (row_advance)
        row_valid <= pick;

      if (emit_advance)
        emit_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walking)
      group_flags <= group_any;

    if (load_group) begin
      group <= next_group;
      group_select <= next_group_select;
    end

    if (pick) begin
      row <= {group, pick_offset};
      row_group_select <= group_select;
      row_offset_select <= pick_select;
    end

    if (emit_advance) begin
      emit_row <= row;
      emit_bits <= row_bits;
      emit_row_bits <= row_bits;
    end else if (beat_leave) begin
      emit_bits <= emit_bits & ~beat_bits;
    end
  end

  // FRONTIER LANES
  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= '0;
      clear_bank <= '0;
      emitted <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (beat_leave)
          front_valid[k] <= lane_valid[k];
        else if (front_ready[k])
          front_valid[k] <= 1'b0;
      end
      clear_bank <= (beat_leave & last_beat) ? emit_row_bits : 8'd0;
      emitted <= beat_leave ? beat_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_leave & last_beat)
      clear_row <= emit_row;
    for (int k = 0; k < 4; k++) begin
      if (beat_leave & lane_valid[k]) begin
        front_vertex[k] <= lane_vertex[k];
        front_distance[k] <= lane_distance[k];
      end
    end
  end

  assign read_enable = walking;

  // CLOCK REQUEST
  // The walk ends only with empty lanes and no clear pending, so these three cover held data.
  assign clock_request = drain_start | walking | drain_done;

endmodule
