# Buffers added by placement repair get their supplies here.
global_connect

# The detailed placement step reads the platform's table again after loading.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/place_summary.rpt

# TIMING AT SS
set slow [sta::find_scene slow]
set worst [sta::worst_slack_scene $slow max]
set total [sta::total_negative_slack_scene_cmd $slow max]
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/place_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 10 \
  > $::env(REPORTS_DIR)/place_hold_fast.rpt

# CELLS
set cells 0
set slvt 0
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match "TAPCELL*" [$master getName]]} {
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]

set report [open $report_file w]
puts $report [format "setup WNS at SS  %8.1f ps" [sta::time_sta_ui $worst]]
puts $report [format "setup TNS at SS  %8.1f ps" [sta::time_sta_ui $total]]
puts $report [format "cells            %8d" $cells]
puts $report [format "SLVT cells       %8d (%.1f%%, cap 25%%)" $slvt [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilization      %8.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $report_file]
