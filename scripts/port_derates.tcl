# openroad -no_init -exit scripts/port_derates.tcl, with ODB_FILE, SPEF_FILE, SDC_FILE, CORNER
# (SS or FF) and OUT_FILE in the environment. For each port group, the worst setup and hold
# slack at the ports, in ps, once with the SDC's timing derates and once with none.
# write_timing_model writes its arcs without the derates, so the difference is what the
# Liberty views leave out. One corner is loaded in a session.

if {[catch {
  source [file join [file dirname [info script]] sta_setup.tcl]
  foreach name {ODB_FILE SPEF_FILE SDC_FILE CORNER OUT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {$::env(CORNER) ni {SS FF}} {
    error "CORNER is $::env(CORNER), not SS or FF"
  }
  read_kit_libs $::env(CORNER)
  set parasitics [read_design $::env(ODB_FILE) $::env(SDC_FILE) $::env(SPEF_FILE)]

  # PORT GROUPS, as the SDC budgets them
  set groups {
    in  "update lanes"                   {upd_valid* upd_vertex* upd_distance*}
    in  "frontier lanes"                 {front_ready*}
    in  "round handshake and core reset" {round_start_valid round_end_valid rst_n}
    in  "register port"                  {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}
    in  "scan on clk"                    {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
    in  "scan on reg_clk"                {scan_in[15] scan_en}
    out "update lanes"                   {upd_ready*}
    out "frontier lanes"                 {front_valid* front_vertex* front_distance*}
    out "round handshake"                {round_start_ready round_end_ready}
    out "register port"                  {reg_ack reg_rdata*}
    out "scan on clk"                    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}
    out "scan on reg_clk"                {scan_out[15]}
  }
  # Every port but the clocks belongs to one group.
  set grouped {}
  foreach {direction name patterns} $groups {
    foreach port [get_ports $patterns] {
      set port_name [get_full_name $port]
      if {[dict exists $grouped $port_name]} {
        error "$port_name is in two groups"
      }
      dict set grouped $port_name $name
    }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name ni {clk reg_clk} && ![dict exists $grouped $port_name]} {
      error "port $port_name is in no group"
    }
  }

  proc worst {direction ports side} {
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1]
    }
    if {[llength $ends] == 0} {
      error "no $side path at [get_full_name [lindex $ports 0]] and the others of its group"
    }
    set slack [get_property [lindex $ends 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "no $side slack at [get_full_name [lindex $ports 0]] and the others of its group"
    }
    return $slack
  }

  set rows {}
  foreach pass {derated plain} {
    if {$pass eq "plain"} {
      foreach type {cell_delay net_delay} {
        set_timing_derate -early 1.0 -$type
        set_timing_derate -late 1.0 -$type
      }
      set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
      set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeregfile_128x64]
      set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeregfile_128x64]
    }
    foreach {direction name patterns} $groups {
      foreach side {max min} {
        dict set rows [list $direction $name $side] $pass [worst $direction [get_ports $patterns] $side]
      }
    }
  }

  set handle [open $::env(OUT_FILE) w]
  puts $handle "Port slack of sutton_rlx at $::env(CORNER), with and without the SDC's timing derates"
  puts $handle "database $::env(ODB_FILE)"
  puts $handle "SDC      $::env(SDC_FILE)"
  puts $handle "$parasitics"
  puts $handle "Times in ps, with the clock uncertainty. 'effect' is derated minus plain: what the views leave out."
  puts $handle ""
  puts $handle [format "%-4s %-32s %-6s %10s %10s %8s" dir group check derated plain effect]
  dict for {key values} $rows {
    lassign $key direction name side
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set derated [dict get $values derated]
    set plain [dict get $values plain]
    puts $handle [format "%-4s %-32s %-6s %+10.1f %+10.1f %+8.1f" $direction $name $check $derated $plain \
      [expr {$derated - $plain}]]
  }
  close $handle
  puts "port derates written to $::env(OUT_FILE)"
} message]} {
  puts "PORT_DERATES FAIL $message"
  exit 1
}
