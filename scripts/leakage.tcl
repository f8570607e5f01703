# openroad -no_init -exit scripts/leakage.tcl, with ODB_FILE, CORNER (SS, TT or FF), REPORT_FILE
# and optionally SPEF_FILE and SDC_FILE in the environment. Writes the leakage of the standard
# cells (sequential, combinational and clock groups) and of the SRAMs at that corner, in uW,
# and the count and leakage share of the SLVT cells. Leakage does not depend on activity, so no
# workload is read. It is a report with no limit: any error stops it with LEAKAGE FAIL.

if {[catch {
  source [file join [file dirname [info script]] sta_setup.tcl]
  set odb_file $::env(ODB_FILE)
  set corner $::env(CORNER)
  if {[lsearch -exact {SS TT FF} $corner] < 0} {
    error "CORNER must be SS, TT or FF, not $corner"
  }
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
  set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  read_kit_libs $corner
  set parasitics [read_design $odb_file $sdc_file $spef_file]

  # design_power gives internal, switching, leakage and total for the whole design, then for
  # the sequential, combinational, clock, macro and pad groups.
  set power [sta::design_power [sta::cmd_scene]]
  if {[llength $power] != 24} {
    error "unexpected power figures: $power"
  }
  foreach group {total sequential combinational clock macro pad} position {0 4 8 12 16 20} {
    set leak($group) [expr {1e6 * [lindex $power [expr {$position + 2}]]}]
  }
  set cells_uw [expr {$leak(sequential) + $leak(combinational) + $leak(clock)}]
  if {$cells_uw <= 0} {
    error "no standard-cell leakage at $corner"
  }

  # SLVT share by leakage, from each instance's own figure.
  set slvt_count 0
  set slvt_uw 0.0
  set cell_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match "TAPCELL*" $master] || [string match "FILLER*" $master]
        || [string match "DECAP*" $master]} {
      continue
    }
    incr cell_count
    if {[string match "*_ASAP7_75t_SL" $master]} {
      incr slvt_count
      set instance [sta::find_instance [string map {\\ {}} [$inst getName]]]
      set slvt_uw [expr {$slvt_uw + 1e6 * [lindex [sta::instance_power $instance [sta::cmd_scene]] 2]}]
    }
  }

  set report [open $::env(REPORT_FILE) w]
  puts $report "database     $odb_file"
  puts $report "corner       $corner, $parasitics"
  puts $report [format "cells        %8.2f uW (sequential %.2f, combinational %.2f, clock %.2f)" \
    $cells_uw $leak(sequential) $leak(combinational) $leak(clock)]
  puts $report [format "SRAMs        %8.2f uW" $leak(macro)]
  puts $report [format "SLVT         %8d of %d cells, %.2f uW (%.1f%% of the cells' leakage)" \
    $slvt_count $cell_count $slvt_uw [expr {100.0 * $slvt_uw / $cells_uw}]]
  close $report
  puts [exec cat $::env(REPORT_FILE)]
  puts [format "LEAKAGE %s cells %.2f uW, SRAMs %.2f uW" $corner $cells_uw $leak(macro)]
} message]} {
  puts "LEAKAGE FAIL $message"
  exit 1
}
