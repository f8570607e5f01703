// Bank pipeline that keeps the lowest distance of its 256 vertices.
module sutton_bank (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [7:0]  in_vertex,
  input  logic [31:0] in_distance,

  output logic        set_valid,
  output logic [7:0]  set_vertex,

  input  logic        read_enable,
  input  logic [6:0]  read_word,
  output logic [63:0] read_data,

  input  logic        init_write,
  input  logic [6:0]  init_word,

  output logic        busy,
  output logic        clock_request
);

  localparam int ENTRIES = 3;  // two live at a miss, and the new one

  // PENDING BUFFER
  logic [7:0]         entry_vertex [ENTRIES];
  logic [31:0]        entry_best   [ENTRIES];  // lowest distance offered
  logic [31:0]        entry_stored [ENTRIES];  // SRAM value once read
  logic [ENTRIES-1:0] entry_dirty;             // best is below stored

  // EVENT PIPELINE
  logic [ENTRIES-1:0] compare_entry;           // B2, event of the last edge
  logic               compare_read;            // the event read the SRAM
  logic               compare_half;
  logic [ENTRIES-1:0] write_entry;             // B3, event two edges back
  logic               write_half;

  // B1 MATCH AND ALLOCATE

  // An entry stays live until the write slot of its last event, so the
  // live set is exactly the entries of the two events still in B2 and B3.
  // Both one-hot registers are zero without an event.
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] lower_best;
  logic [ENTRIES-1:0] lower_stored;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] event_entry;
  logic               miss;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      live[i] = compare_entry[i] | write_entry[i];
      hit[i] = in_valid & live[i] & (entry_vertex[i] == in_vertex);
      lower_best[i] = in_distance < entry_best[i];
      lower_stored[i] = in_distance < entry_stored[i];
      merge[i] = hit[i] & lower_best[i];
    end
  end

  assign miss = in_valid & ~|hit;

  // lowest free entry
  logic [ENTRIES-1:0] first_free;

  always_comb begin
    first_free = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!live[i]) begin
        first_free = ENTRIES'(1) << i;
      end
    end
  end

  assign allocate = first_free & {ENTRIES{miss}};

  assign event_entry = hit | allocate;

  // B2 COMPARE

  // A merge into the entry being compared is folded in: the entry turns dirty
  // when either its best or the new distance is below the read half.
  logic [31:0]        read_half;
  logic [31:0]        compare_best;
  logic [ENTRIES-1:0] compare_load;
  logic               compare_dirty;

  always_comb begin
    compare_best = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      compare_best = compare_best | (entry_best[i] & {32{compare_entry[i]}});
    end
  end

  assign read_half = compare_half ? read_data[63:32] : read_data[31:0];
  assign compare_load = {ENTRIES{compare_read}} & compare_entry;
  assign compare_dirty = (compare_best < read_half) | (|(hit & compare_entry) & (in_distance < read_half));

  // B3 WRITE SLOT
  logic [7:0]         slot_vertex;
  logic [31:0]        slot_best;
  logic               slot_dirty;
  logic               slot_write;
  logic [ENTRIES-1:0] write_commit;

  always_comb begin
    slot_vertex = '0;
    slot_best = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      slot_vertex = slot_vertex | (entry_vertex[i] & {8{write_entry[i]}});
      slot_best = slot_best | (entry_best[i] & {32{write_entry[i]}});
    end
  end

  assign slot_dirty = |(write_entry & entry_dirty);
  assign slot_write = slot_dirty;
  assign write_commit = {ENTRIES{slot_write}} & write_entry;

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        entry_vertex[i] <= in_vertex;
      end

      if (allocate[i] || merge[i]) begin
        entry_best[i] <= in_distance;
      end

      if (compare_load[i]) begin
        entry_stored[i] <= read_half;
      end else if (write_commit[i]) begin
        entry_stored[i] <= entry_best[i];
      end

      // the write slot makes the old best the stored value
      if (allocate[i]) begin
        entry_dirty[i] <= 1'b0;
      end else if (compare_load[i]) begin
        entry_dirty[i] <= compare_dirty;
      end else if (write_commit[i]) begin
        entry_dirty[i] <= merge[i];
      end else if (merge[i] && lower_stored[i]) begin
        entry_dirty[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_entry <= '0;
      write_entry <= '0;
    end else begin
      compare_entry <= event_entry;
      write_entry <= compare_entry;
    end
  end

  always_ff @(posedge clk) begin
    compare_read <= miss;
    compare_half <= in_vertex[0];
    write_half <= compare_half;
  end

  // BITMAP SET REQUEST
  always_ff @(posedge clk) begin
    if (reset) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= slot_write;
    end
  end

  always_ff @(posedge clk) begin
    set_vertex <= slot_vertex;
  end

  // SRAM PORTS

  // The scanner reads only in DRAIN and INIT writes only in INIT, both with
  // the pipeline empty, so neither is arbitrated against the pipeline.
  logic        sram_read_enable;
  logic [6:0]  sram_read_address;
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;

  assign sram_read_enable = ~reset & (miss | read_enable);
  assign sram_read_address = read_enable ? read_word : in_vertex[7:1];
  assign sram_write_enable = ~reset & (slot_write | init_write);
  assign sram_write_address = init_write ? init_word : slot_vertex[7:1];
  assign sram_write_data = {2{slot_best}} | {64{init_write}};
  assign sram_write_mask = {{32{write_half}}, {32{~write_half}}} | {64{init_write}};

  sutton_bank_sram u_sram (
    .clk           (clk),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (read_data),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .write_mask    (sram_write_mask)
  );

  // STATUS
  assign busy = (|compare_entry) | (|write_entry) | set_valid;
  assign clock_request = in_valid | busy | read_enable | init_write;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (miss) begin
        assert (allocate != '0);
      end
      assert (!(read_enable && (in_valid || busy)));
      assert (!(init_write && (in_valid || busy)));
    end
  end

endmodule
