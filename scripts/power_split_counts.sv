`timescale 1ns / 1ps

module power_split_counts;
  localparam int FLAG_GROUPS = 16;      // bitmap groups of 16 flags per slice
  localparam int WIDE_GROUPS = 4;       // and of 64 flags

  // Every count samples its signals at the rising edge of clk, before the edge acts. A root
  // gate's latch is transparent while clk is low, so its enable at that moment is whether the
  // gated edge happens.
  longint unsigned cycles;

  always @(posedge sutton_rlx_tb.clk)
    cycles++;

  // BANKS
  longint unsigned root_open [8];
  longint unsigned root_edges [8];
  longint unsigned in_valid [8];
  longint unsigned update_reads [8];
  longint unsigned drain_reads [8];
  longint unsigned update_writes [8];
  longint unsigned init_writes [8];
  longint unsigned read_gate [8];
  longint unsigned write_gate [8];
  longint unsigned reads_outside_read_gate [8];
  longint unsigned enables_with_root_closed [8];

  // REGISTER GROUPS
  longint unsigned merge_lanes [8];
  longint unsigned merge_lane [8][8];
  longint unsigned lane_bit_changes [8];
  longint unsigned lane_bit_changes_idle [8];
  longint unsigned entry_loads [8][3];
  longint unsigned entry_busy [8][3];
  longint unsigned field_loads [8][3][3];
  longint unsigned slice_open [8];
  longint unsigned flag_group_open [8][FLAG_GROUPS];
  longint unsigned wide_group_open [8][WIDE_GROUPS];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic         root;
    logic         valid;
    logic         drain;
    logic         read;
    logic         write;
    logic         init;
    logic         crossbar_valid;
    logic [7:0]   crossbar_merge;
    logic [255:0] lane_change;          // lane register bits that the next edge changes
    logic [2:0]   allocate;
    logic [2:0]   merge;
    logic [2:0]   compare_load;
    logic [2:0]   write_commit;
    logic [2:0]   compare_entry;
    logic [2:0]   write_entry;

    assign root = sutton_rlx_tb.dut.g_bank_gate[b].u_gate.enable;
    assign valid = sutton_rlx_tb.dut.merge_valid[b];
    assign drain = sutton_rlx_tb.dut.read_enable;
    assign read = sutton_rlx_tb.dut.g_bank[b].u_bank.sram_read_enable;
    assign write = sutton_rlx_tb.dut.g_bank[b].u_bank.sram_write_enable;
    assign init = sutton_rlx_tb.dut.init_write;
    assign crossbar_valid = sutton_rlx_tb.dut.bank_valid[b];
    assign crossbar_merge = sutton_rlx_tb.dut.bank_merge[b];
    assign lane_change = sutton_rlx_tb.dut.lane_distance ^ sutton_rlx_tb.dut.g_bank[b].u_merge.near_distance;
    assign allocate = sutton_rlx_tb.dut.g_bank[b].u_bank.allocate;
    assign merge = sutton_rlx_tb.dut.g_bank[b].u_bank.merge;
    assign compare_load = sutton_rlx_tb.dut.g_bank[b].u_bank.compare_load;
    assign write_commit = sutton_rlx_tb.dut.g_bank[b].u_bank.write_commit;
    assign compare_entry = sutton_rlx_tb.dut.g_bank[b].u_bank.compare_entry;
    assign write_entry = sutton_rlx_tb.dut.g_bank[b].u_bank.write_entry;

    always @(posedge sutton_rlx_tb.dut.bank_clk[b])
      root_edges[b]++;

    always @(posedge sutton_rlx_tb.clk) begin
      enables_with_root_closed[b] += longint'(!root && (valid || drain || read || write || crossbar_valid));
      if (root) begin
        root_open[b]++;
        in_valid[b] += longint'(valid);
        update_reads[b] += longint'(read && !drain);
        drain_reads[b] += longint'(read && drain);
        update_writes[b] += longint'(write && !init);
        init_writes[b] += longint'(write && init);
        read_gate[b] += longint'(valid || drain);
        write_gate[b] += longint'(write);
        reads_outside_read_gate[b] += longint'(read && !(valid || drain));

        merge_lanes[b] += longint'(crossbar_valid);
        for (int lane = 0; lane < 8; lane++)
          merge_lane[b][lane] += longint'(crossbar_valid && crossbar_merge[lane]);
        lane_bit_changes[b] += longint'($countones(lane_change));
        if (!crossbar_valid)
          lane_bit_changes_idle[b] += longint'($countones(lane_change));

        // An entry's registers load on its own events, and can only load while an update
        // arrives or the entry is in B2 or B3.
        for (int entry = 0; entry < 3; entry++) begin
          entry_loads[b][entry] += longint'(allocate[entry] || merge[entry] || compare_load[entry] || write_commit[entry]);
          entry_busy[b][entry] += longint'(valid || compare_entry[entry] || write_entry[entry]);
          field_loads[b][entry][0] += longint'(allocate[entry]);
          field_loads[b][entry][1] += longint'(allocate[entry] || merge[entry]);
          field_loads[b][entry][2] += longint'(compare_load[entry] || write_commit[entry]);
        end
      end
    end
  end

  // BITMAP SLICES
  // A group of flags can change on a wipe (core reset or INIT), a set into the group, or a
  // row clear in the group, which reaches every slice that is clocked.
  for (genvar b = 0; b < 8; b++) begin : g_slice
    logic       open;
    logic       wipe;
    logic       set;
    logic [7:0] set_vertex;
    logic       clear;
    logic [7:0] clear_row;

    assign open = sutton_rlx_tb.dut.g_slice_gate[b].u_gate.enable;
    assign wipe = sutton_rlx_tb.dut.u_bitmap.wipe;
    assign set = sutton_rlx_tb.dut.set_valid[b];
    assign set_vertex = sutton_rlx_tb.dut.set_vertex[b];
    assign clear = |sutton_rlx_tb.dut.clear_bank;
    assign clear_row = sutton_rlx_tb.dut.clear_row;

    always @(posedge sutton_rlx_tb.clk) begin
      if (open) begin
        slice_open[b]++;
        for (int group = 0; group < FLAG_GROUPS; group++)
          flag_group_open[b][group] += longint'(wipe
            || (set && int'(set_vertex) / (256 / FLAG_GROUPS) == group)
            || (clear && int'(clear_row) / (256 / FLAG_GROUPS) == group));
        for (int group = 0; group < WIDE_GROUPS; group++)
          wide_group_open[b][group] += longint'(wipe
            || (set && int'(set_vertex) / (256 / WIDE_GROUPS) == group)
            || (clear && int'(clear_row) / (256 / WIDE_GROUPS) == group));
      end
    end
  end

  // REPORT
  final begin
    $display("COUNT run cycles %0d", cycles);
    $display("COUNT run end_ns %0.3f", $realtime);
    for (int b = 0; b < 8; b++) begin
      $display("COUNT bank%0d root_open %0d", b, root_open[b]);
      $display("COUNT bank%0d root_edges %0d", b, root_edges[b]);
      $display("COUNT bank%0d in_valid %0d", b, in_valid[b]);
      $display("COUNT bank%0d update_reads %0d", b, update_reads[b]);
      $display("COUNT bank%0d drain_reads %0d", b, drain_reads[b]);
      $display("COUNT bank%0d update_writes %0d", b, update_writes[b]);
      $display("COUNT bank%0d init_writes %0d", b, init_writes[b]);
      $display("COUNT bank%0d read_gate %0d", b, read_gate[b]);
      $display("COUNT bank%0d write_gate %0d", b, write_gate[b]);
      $display("COUNT bank%0d reads_outside_read_gate %0d", b, reads_outside_read_gate[b]);
      $display("COUNT bank%0d enables_with_root_closed %0d", b, enables_with_root_closed[b]);
      $display("COUNT bank%0d merge_lanes %0d", b, merge_lanes[b]);
      for (int lane = 0; lane < 8; lane++)
        $display("COUNT bank%0d merge_lane%0d %0d", b, lane, merge_lane[b][lane]);
      $display("COUNT bank%0d lane_bit_changes %0d", b, lane_bit_changes[b]);
      $display("COUNT bank%0d lane_bit_changes_idle %0d", b, lane_bit_changes_idle[b]);
      for (int entry = 0; entry < 3; entry++) begin
        $display("COUNT bank%0d entry%0d %0d", b, entry, entry_loads[b][entry]);
        $display("COUNT bank%0d entry%0d_busy %0d", b, entry, entry_busy[b][entry]);
        $display("COUNT bank%0d entry%0d_vertex %0d", b, entry, field_loads[b][entry][0]);
        $display("COUNT bank%0d entry%0d_best %0d", b, entry, field_loads[b][entry][1]);
        $display("COUNT bank%0d entry%0d_stored %0d", b, entry, field_loads[b][entry][2]);
      end
      $display("COUNT slice%0d open %0d", b, slice_open[b]);
      for (int group = 0; group < FLAG_GROUPS; group++)
        $display("COUNT slice%0d group%0d %0d", b, group, flag_group_open[b][group]);
      for (int group = 0; group < WIDE_GROUPS; group++)
        $display("COUNT slice%0d wide_group%0d %0d", b, group, wide_group_open[b][group]);
    end
  end

endmodule
