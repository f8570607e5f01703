// Record of SRAM activity, written by the SRAM models and read by the testbench.
package sutton_tb_pkg;

  localparam int SRAM_COUNT = 8;
  localparam int SRAM_WORDS = 128;

  int unsigned sram_instances;
  longint unsigned write_count;
  longint unsigned init_write_count;
  realtime last_write_time;
  realtime last_init_write_time;
  logic [6:0] last_write_address;
  logic [63:0] last_write_data;
  logic [63:0] last_write_mask;
  int unsigned last_write_instance;
  longint unsigned init_word_writes [SRAM_COUNT][SRAM_WORDS];
  longint unsigned collisions;

  function automatic int unsigned register_sram();
    int unsigned id;
    id = sram_instances;
    sram_instances++;
    return id;
  endfunction

  // A write of all ones under a full mask is taken as an INIT write, because an update never
  // writes the unreached distance.
  function automatic void record_write(int unsigned id, logic [6:0] address, logic [63:0] data,
                                       logic [63:0] mask);
    write_count++;
    last_write_time = $realtime;
    last_write_address = address;
    last_write_data = data;
    last_write_mask = mask;
    last_write_instance = id;
    if (mask == '1 && data == '1) begin
      init_write_count++;
      last_init_write_time = $realtime;
      if (id < SRAM_COUNT)
        init_word_writes[id][address]++;
    end
  endfunction

  function automatic void record_collision();
    collisions++;
  endfunction

endpackage
