# PARASITICS PER CORNER
# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps off.
# ASAP7 has one set of extraction rules, so both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/final_summary.rpt

# TIMING
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/final_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $::env(REPORTS_DIR)/final_hold_fast.rpt
report_clock_skew -setup -scenes slow -digits 1 > $::env(REPORTS_DIR)/final_clock.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $::env(REPORTS_DIR)/final_clock.rpt
report_clock_latency -scenes slow -digits 1 >> $::env(REPORTS_DIR)/final_clock.rpt

set report [open $report_file w]
foreach {scene side label} {slow max "setup at SS" fast max "setup at FF" slow min "hold at SS" fast min "hold at FF"} {
  set scene_object [sta::find_scene $scene]
  set worst [sta::worst_slack_scene $scene_object $side]
  set total [sta::total_negative_slack_scene_cmd $scene_object $side]
  puts $report [format "%-12s WNS %8.1f ps  TNS %10.1f ps" $label [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
puts $report [format "slew limit   %8d pins over" [sta::max_slew_violation_count]]
puts $report [format "cap limit    %8d pins over" [sta::max_capacitance_violation_count]]

# CELLS
set cells 0
set slvt 0
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match "TAPCELL*" [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match "DECAP*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts $report [format "cells        %8d" $cells]
puts $report [format "cell area    %8.0f um2" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "SLVT cells   %8d (%.1f%%, cap 25%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilization  %8.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ([$core dx] * double([$core dy]))}]]
close $report
puts [exec cat $report_file]
