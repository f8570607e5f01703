# openroad -no_init -exit scripts/idle_power.tcl, run by scripts/idle_power with ODB_FILE,
# LOAD_VCD, IDLE_VCD, REPORT_FILE and optionally SPEF_FILE in the environment.

set ratio_limit 15.0
set annotated_minimum 95.0
set scope idle_power_tb/dut

if {[catch {
  source [file join [file dirname [info script]] sta_setup.tcl]
  set odb_file $::env(ODB_FILE)
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
  set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  foreach file [list $::env(LOAD_VCD) $::env(IDLE_VCD)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # TYPICAL CORNER
  read_kit_libs TT
  set parasitics [read_design $odb_file $sdc_file $spef_file]

  # POWER OF EACH WINDOW
  # design_power gives internal, switching, leakage and total for the whole design, then
  # for the sequential, combinational, clock, macro and pad groups.
  set scene [sta::cmd_scene]
  set groups {total sequential combinational clock macro pad}
  foreach window {load idle} vcd [list $::env(LOAD_VCD) $::env(IDLE_VCD)] {
    read_vcd -scope $scope $vcd
    set annotation_file [file rootname $::env(REPORT_FILE)]_$window.annotation
    report_activity_annotation > $annotation_file
    set coverage [exec cat $annotation_file]
    if {![regexp {vcd\s+(\d+)} $coverage -> annotated] || ![regexp {unannotated\s+(\d+)} $coverage -> unannotated]} {
      error "cannot read the activity annotation of $vcd"
    }
    set annotated_share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    if {$annotated_share < $annotated_minimum} {
      error [format "only %.1f%% of the pins have activity from %s (minimum %.0f%%)" $annotated_share $vcd $annotated_minimum]
    }
    set power [sta::design_power $scene]
    if {[llength $power] != 24} {
      error "unexpected power figures for $window: $power"
    }
    foreach group $groups position {0 4 8 12 16 20} {
      dict set figures $window $group [expr {1000.0 * [lindex $power [expr {$position + 3}]]}]
    }
    dict set figures $window cells [expr {[dict get $figures $window sequential] + \
      [dict get $figures $window combinational] + [dict get $figures $window clock]}]
    dict set figures $window unannotated $unannotated
    dict set figures $window annotated $annotated_share
    set power_file [file rootname $::env(REPORT_FILE)]_$window.power
    report_power > $power_file
    set report_lines($window) [exec cat $power_file]
  }
  set load_cells [dict get $figures load cells]
  set idle_cells [dict get $figures idle cells]
  if {$load_cells <= 0} {
    error "no standard-cell power at full load"
  }
  set ratio [expr {100.0 * $idle_cells / $load_cells}]

  # REPORT
  set report [open $::env(REPORT_FILE) w]
  puts $report "database     $odb_file"
  puts $report "parasitics   $parasitics"
  puts $report "corner       TT"
  puts $report ""
  puts $report [format "%-14s %10s %10s" "mW" "full load" "idle"]
  foreach group {sequential combinational clock cells macro total} label {sequential combinational clock "standard cells" SRAM total} {
    puts $report [format "%-14s %10.3f %10.3f" $label [dict get $figures load $group] [dict get $figures idle $group]]
  }
  puts $report [format "%-14s %9.1f%% %9.1f%%" "pins annotated" [dict get $figures load annotated] [dict get $figures idle annotated]]
  puts $report ""
  puts $report [format "idle standard-cell power %.2f%% of full load (limit %.0f%%)" $ratio $ratio_limit]
  puts $report ""
  puts $report "FULL LOAD"
  puts $report $report_lines(load)
  puts $report "IDLE"
  puts $report $report_lines(idle)
  close $report

  set result [format "idle %.3f mW, full load %.3f mW of standard-cell power, %.2f%% (limit %.0f%%)" \
    $idle_cells $load_cells $ratio $ratio_limit]
  if {$ratio > $ratio_limit} {
    puts "IDLE_POWER FAIL $result"
    exit 1
  }
  puts "IDLE_POWER PASS $result"
} message]} {
  puts "IDLE_POWER FAIL $message"
  exit 1
}
exit 0
