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
  logic        row_single;                  // four set bits or fewer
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

  always_comb begin
    logic [3:0] count;
    count = '0;
    for (int b = 0; b < 8; b++)
      count = count + 4'(row_bits[b]);
    row_single = count <= 4'd4;
  end

  // ROW HANDOFF
  // A row waits in a spare slot when the emit slot is busy, so the walk advances on registered
  // state alone and front_ready reaches only the emit slot, the spare slot and the lanes.
  logic       spare_valid;
  logic [7:0] spare_row;
  logic [7:0] spare_bits;
  logic       spare_single;
  logic       row_advance;

  assign row_advance = ~row_valid | ~spare_valid;
  assign pick = walking & ~starting & row_advance & (|group_rows);
  assign group_empty_next = pick ? ~|rows_left : ~|group_rows;
  assign load_group = walking & ~starting & group_empty_next & candidate_any;

  // EMIT STAGE
  logic       emit_valid;
  logic [7:0] emit_row;
  logic [7:0] emit_bits;
  logic [7:0] emit_row_bits;                // whole row, for the clear
  logic       emit_last;                    // beat on show is the last of its row

  logic [7:0] lane_select [4];
  logic [3:0] lane_valid;
  logic [7:0] beat_bits;
  logic [2:0] beat_count;

  // The k-th lowest set bit of the row goes to lane k.
  always_comb begin
    logic [3:0] rank;
    rank = '0;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++)
        lane_select[k][b] = emit_bits[b] & (rank == 4'(k));
      rank = rank + 4'(emit_bits[b]);
    end
  end

  always_comb begin
    beat_bits = '0;
    beat_count = '0;
    for (int k = 0; k < 4; k++) begin
      lane_valid[k] = |lane_select[k];
      beat_bits = beat_bits | lane_select[k];
      beat_count = beat_count + 3'(lane_valid[k]);
    end
  end

  // SRAM READ
  // The read address is chosen a cycle ahead by read_take, because front_ready arrives too late
  // to steer the eight SRAMs. The guess assumes that a lane that is ready now stays ready. After
  // a wrong guess the data belongs to another row, so the beat waits a cycle for a second read.
  logic read_take;                          // emit slot expected to take the next row
  logic read_match;                         // read_data belongs to the emit row

  assign read_word = ~read_take ? emit_row[7:1] : spare_valid ? spare_row[7:1] : row[7:1];
  assign read_enable = walking;

  // BEAT AND TAKE
  logic [3:0] lane_open;                    // empty or accepted in this cycle
  logic lanes_free;
  logic beat_leave;
  logic take;
  logic push;

  assign lane_open = ~front_valid | front_ready;
  assign lanes_free = &lane_open;
  assign beat_leave = emit_valid & read_match & lanes_free;
  assign take = ~emit_valid | (beat_leave & emit_last);
  assign push = row_valid & ~spare_valid;

  // NEXT STATE
  // Each term is worked out for both outcomes of beat_leave and then selected by it, which
  // keeps front_ready a few gates from every register.
  logic [3:0] front_valid_next;
  logic       next_single;
  logic       emit_valid_next;
  logic       emit_last_next;
  logic       spare_valid_next;
  logic       read_match_next;
  logic       read_take_next;
  logic       take_after_leave;
  logic       take_after_stay;

  always_comb begin
    for (int k = 0; k < 4; k++)
      front_valid_next[k] = beat_leave ? lane_valid[k] : front_valid[k] & ~front_ready[k];
  end

  assign next_single = spare_valid ? spare_single : row_single;
  assign emit_valid_next = beat_leave ? ~emit_last | spare_valid | row_valid
                                      : emit_valid | spare_valid | row_valid;
  assign emit_last_next = beat_leave ? ~emit_last | next_single
                                     : emit_valid ? emit_last : next_single;
  assign spare_valid_next = spare_valid ? ~take : push & ~take;
  assign read_match_next = beat_leave ? read_take == emit_last : read_take == ~emit_valid;

  // The next read guesses that a lane which is ready now stays ready.
  assign take_after_leave = (emit_last & ~spare_valid & ~row_valid)
                          | ((read_take == emit_last) & (~emit_last | next_single)
                             & &(~lane_valid | front_ready));
  assign take_after_stay = (~emit_valid & ~spare_valid & ~row_valid)
                         | ((read_take == ~emit_valid) & (emit_valid ? emit_last : next_single)
                            & lanes_free);
  assign read_take_next = beat_leave ? take_after_leave : take_after_stay;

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
  assign finished = walking & ~starting & ~|group_rows & ~candidate_any & ~row_valid & ~spare_valid
                  & ~emit_valid & ~|clear_bank & ~|front_valid;

  // WALK REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      starting <= 1'b0;
      group_loaded <= 1'b0;
      group_rows <= '0;
      row_valid <= 1'b0;
      spare_valid <= 1'b0;
      emit_valid <= 1'b0;
      read_take <= 1'b1;
      read_match <= 1'b0;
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

      spare_valid <= spare_valid_next;
      emit_valid <= emit_valid_next;
      read_take <= read_take_next;
      read_match <= read_match_next;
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

    if (~spare_valid) begin
      spare_row <= row;
      spare_bits <= row_bits;
      spare_single <= row_single;
    end

    if (take & spare_valid) begin
      emit_row <= spare_row;
      emit_bits <= spare_bits;
      emit_row_bits <= spare_bits;
    end else if (take) begin
      emit_row <= row;
      emit_bits <= row_bits;
      emit_row_bits <= row_bits;
    end else if (beat_leave) begin
      emit_bits <= emit_bits & ~beat_bits;
    end
    emit_last <= emit_last_next;
  end

  // FRONTIER LANES
  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= '0;
      clear_bank <= '0;
      emitted <= '0;
    end else begin
      front_valid <= front_valid_next;
      clear_bank <= (beat_leave & emit_last) ? emit_row_bits : 8'd0;
      emitted <= beat_leave ? beat_count : 3'd0;
    end
  end

  // An open lane register loads whatever the emit stage shows and its valid bit tells whether it
  // holds a vertex. This keeps front_ready one gate from the 256 data flops.
  always_ff @(posedge clk) begin
    if (beat_leave & emit_last)
      clear_row <= emit_row;
    for (int k = 0; k < 4; k++) begin
      if (lane_open[k]) begin
        front_vertex[k] <= lane_vertex[k];
        front_distance[k] <= lane_distance[k];
      end
    end
  end

  // CLOCK REQUEST
  // The walk ends only with empty lanes and no clear pending, so these three cover held data.
  assign clock_request = drain_start | walking | drain_done;

endmodule
