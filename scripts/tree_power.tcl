# openroad -no_init -exit scripts/tree_power.tcl, run by scripts/tree_power with ODB_FILE, SDC_FILE,
# LAYER_RC, VCD_FILE, VCD_SCOPE, RUN_NS, MACRO_MW (master and mW pairs), REPORT_FILE and
# optionally SPEF_FILE in the environment.

set annotated_minimum 95.0

if {[catch {
  source [file join [file dirname [info script]] sta_setup.tcl]
  set odb_file $::env(ODB_FILE)
  set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  set vcd_file $::env(VCD_FILE)
  set run_ns $::env(RUN_NS)
  set macro_mw $::env(MACRO_MW)
  if {![file readable $vcd_file]} {
    error "cannot read $vcd_file"
  }

  # SRAM VIEW FOR POWER
  # The timer carries activity forward from inputs, flops and clocks only, so the read data,
  # behind a clock-to-output arc of the macro, and every load on it would stay without activity.
  # In a copy of the view for this run, the read arcs come combinationally from the read
  # address. From rclk they would carry the clock into the read data's loads instead.
  set sram_lib [expr {[info exists ::env(SRAM_LIB)] ? $::env(SRAM_LIB) : "build/flow/tech/fakeregfile_128x64.lib"}]
  set view [exec cat $sram_lib]
  set arcs [regsub -all {related_pin\s*:\s*"?rclk"?\s*;(\s*)timing_type\s*:\s*rising_edge\s*;} $view \
    {related_pin : "raddr_in" ;\1timing_type : combinational;} view]
  if {$arcs == 0} {
    error "no read arc from rclk in $sram_lib"
  }
  set ::env(SRAM_LIB) [file rootname $::env(REPORT_FILE)]_sram.lib
  set copy [open $::env(SRAM_LIB) w]
  puts $copy $view
  close $copy

  # TYPICAL CORNER
  # Without a SPEF, wires are estimated from placement with the flow's per-layer table, as the
  # flow's own stages do.
  read_kit_libs TT
  set parasitics [read_design $odb_file $::env(SDC_FILE) $spef_file $::env(LAYER_RC)]
  if {!$::clock_tree_built} {
    error "no clock tree in $odb_file"
  }

  # SRAM MACROS
  set macros {}
  set added 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {![dict exists $macro_mw [$master getName]]} {
      error "no power figure for the macro [$master getName] in the limits"
    }
    lappend macros [get_cells [$inst getName]]
    set added [expr {$added + [dict get $macro_mw [$master getName]]}]
  }
  if {[llength $macros] == 0} {
    error "no macros in $odb_file"
  }

  # ACTIVITY OVER THE WHOLE RUN
  # The annotation report counts pins that the dump names, not pins whose activity the timer
  # then uses, so every connected pin's activity is checked for where it came from.
  read_vcd -scope $::env(VCD_SCOPE) $vcd_file
  set origins [dict create]
  set pin_count 0
  foreach inst [sta::network_leaf_instances] {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      dict incr origins [lindex [get_property $pin activity] 2]
      incr pin_count
    }
  }
  set dumped [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
  set annotated_share [expr {100.0 * $dumped / max($pin_count, 1)}]
  if {$annotated_share < $annotated_minimum} {
    error [format "only %.1f%% of %d pins have activity from %s (minimum %.0f%%; %s)" $annotated_share $pin_count $vcd_file $annotated_minimum $origins]
  }

  # POWER BY GROUP
  # design_power gives internal, switching, leakage and total for the whole design, then for
  # the sequential, combinational, clock, macro and pad groups.
  set scene [sta::cmd_scene]
  set power [sta::design_power $scene]
  if {[llength $power] != 24} {
    error "unexpected power figures: $power"
  }
  foreach group {total sequential combinational clock macro pad} position {0 4 8 12 16 20} {
    dict set figures $group [expr {1000.0 * [lindex $power [expr {$position + 3}]]}]
  }
  dict set figures leakage [expr {1000.0 * [lindex $power 2]}]
  dict set figures macro_leakage [expr {1000.0 * [lindex $power 18]}]
  set power_file [file rootname $::env(REPORT_FILE)].power
  report_power > $power_file
  set report_lines [exec cat $power_file]

  # SRAM PIN GROUPS
  # The timer reports power by instance, not by pin. Each clock pin's share is what the macros
  # lose when that pin's activity is set to zero, rclk first and then wclk as well.
  proc macro_power {macros scene} {
    set sum 0.0
    foreach macro $macros {
      set figures [sta::instance_power $macro $scene]
      if {[llength $figures] != 4} {
        error "unexpected power figures for [get_full_name $macro]: $figures"
      }
      set sum [expr {$sum + 1000.0 * [lindex $figures 3]}]
    }
    return $sum
  }
  set with_clocks [macro_power $macros $scene]
  if {abs($with_clocks - [dict get $figures macro]) > 0.001 * [dict get $figures macro]} {
    error [format "the macros' own power %.3f mW differs from the macro group's %.3f mW" $with_clocks [dict get $figures macro]]
  }
  foreach pin_name {rclk wclk} {
    set pins {}
    foreach macro $macros {
      lappend pins [get_pins -of_objects $macro -filter "lib_pin_name == $pin_name"]
    }
    if {[llength [join $pins]] != [llength $macros]} {
      error "not every macro has a $pin_name pin"
    }
    set_power_activity -pins [join $pins] -density 0 -duty 0
    set without [macro_power $macros $scene]
    dict set figures $pin_name [expr {$with_clocks - $without}]
    set with_clocks $without
  }
  dict set figures macro_pins [expr {$with_clocks - [dict get $figures macro_leakage]}]
  dict set figures added $added
  dict set figures power [expr {[dict get $figures total] + $added}]

  # REPORT
  set lines {}
  lappend lines "database       $odb_file"
  lappend lines "parasitics     $parasitics"
  lappend lines "corner         TT"
  lappend lines [format "run            %.1f ns, whole run" $run_ns]
  lappend lines [format "pins annotated %.1f%% of %d from the dump, the rest by origin: %s" $annotated_share $pin_count [dict remove $origins vcd]]
  lappend lines ""
  lappend lines [format "%-30s %10s" "mW" "power"]
  lappend lines [format "%-30s %10.3f" "SRAM Liberty" [dict get $figures macro]]
  lappend lines [format "%-30s %10.3f" "  rclk" [dict get $figures rclk]]
  lappend lines [format "%-30s %10.3f" "  wclk" [dict get $figures wclk]]
  lappend lines [format "%-30s %10.3f" "  other pins" [dict get $figures macro_pins]]
  lappend lines [format "%-30s %10.3f" "  leakage" [dict get $figures macro_leakage]]
  lappend lines [format "%-30s %10.3f" "SRAM figure, [llength $macros] macros" $added]
  lappend lines [format "%-30s %10.3f" "clock network" [dict get $figures clock]]
  lappend lines [format "%-30s %10.3f" "sequential" [dict get $figures sequential]]
  lappend lines [format "%-30s %10.3f" "combinational" [dict get $figures combinational]]
  lappend lines [format "%-30s %10.3f" "power_mw" [dict get $figures power]]
  lappend lines [format "%-30s %10.3f" "leakage, in the groups above" [dict get $figures leakage]]
  lappend lines [format "%-30s %10.3f" "energy over the run, nJ" [expr {[dict get $figures power] * $run_ns / 1000.0}]]
  lappend lines ""
  lappend lines $report_lines
  set report [open $::env(REPORT_FILE) w]
  puts $report [join $lines \n]
  close $report

  puts [format "TREE_POWER %.3f mW over %.1f ns: SRAM %.3f (rclk %.3f, wclk %.3f, other pins %.3f, leakage %.3f) + %.3f for %d macros, clock %.3f, sequential %.3f, combinational %.3f, leakage %.3f" \
    [dict get $figures power] $run_ns [dict get $figures macro] [dict get $figures rclk] [dict get $figures wclk] \
    [dict get $figures macro_pins] [dict get $figures macro_leakage] $added [llength $macros] \
    [dict get $figures clock] [dict get $figures sequential] [dict get $figures combinational] [dict get $figures leakage]]
} message]} {
  puts "TREE_POWER FAIL $message"
  exit 1
}
exit 0
