# openroad -no_init -exit scripts/cell_report.tcl, with ODB_FILE and SLVT_CAP_PERCENT (the
# technology set-up's TECH_SLVT_CAP_PERCENT) in the environment and optionally REPORT_FILE.
# Prints one line, CELL_REPORT PASS or CELL_REPORT FAIL.

if {[catch {
  if {![info exists ::env(SLVT_CAP_PERCENT)] || ![string is double -strict $::env(SLVT_CAP_PERCENT)]} {
    error "SLVT_CAP_PERCENT is not set to a number"
  }
  set slvt_limit [expr {double($::env(SLVT_CAP_PERCENT))}]
  set odb_file $::env(ODB_FILE)
  set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "build/checks/cell_report.rpt"}]
  file mkdir [file dirname $report_file]
  if {![file readable $odb_file]} {
    error "cannot read $odb_file"
  }
  read_db $odb_file
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb_file holds no block"
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  if {$core_area <= 0} {
    error "$odb_file has no core area"
  }
  set dbu [$block getDbUnitsPerMicron]

  # CELLS BY FLAVOUR AND UNIT
  # Taps count toward utilization but not as cells. Fill and decap count toward neither, so
  # the figure stays comparable from floorplan to the filled final database.
  set cells 0
  set slvt 0
  set unplaced 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set flavours [dict create L 0 R 0 SL 0]
  set units [dict create]
  set unit_slvt [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    if {[string match "TAPCELL*" $name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      error "cell $name of [$inst getName] is not an ASAP7 L, R or SL cell"
    }
    incr cells
    dict incr flavours $flavour
    set cell_area [expr {$cell_area + $area}]

    # The unit is the first level of the hierarchical name. Cells that synthesis or repair
    # put at the top (port buffers, repair buffers, the clock gates) go under "top".
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [string map {\\ {}} [lindex $path 0]] : "top"}]
    dict incr units $unit
    if {$flavour eq "SL"} {
      incr slvt
      dict incr unit_slvt $unit
    }
  }
  if {$cells == 0} {
    error "$odb_file has no standard cells"
  }
  if {[dict size $units] < 2} {
    error "no hierarchical unit names in $odb_file, so cells cannot be counted per unit"
  }
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set um2 [expr {double($dbu) * $dbu}]

  # REPORT
  set report [open $report_file w]
  puts $report "database     $odb_file"
  puts $report [format "core         %.2f x %.2f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
    [expr {[$core dy] / double($dbu)}] [expr {$core_area / $um2}]]
  puts $report [format "cells        %d (%d not placed, taps, fill and decap excluded)" $cells $unplaced]
  puts $report [format "cell area    %.1f um2, taps %.1f um2, macros %.1f um2" [expr {$cell_area / $um2}] \
    [expr {$tap_area / $um2}] [expr {$macro_area / $um2}]]
  puts $report [format "utilization  %.2f%% (cells, taps and macros over the core)" $utilization]
  puts $report ""
  puts $report "flavour  cells  share"
  foreach flavour {L R SL} {
    puts $report [format "%-7s %6d  %5.2f%%" $flavour [dict get $flavours $flavour] \
      [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
  }
  puts $report ""
  puts $report [format "%-28s %7s %6s" unit cells SLVT]
  foreach unit [lsort -dictionary [dict keys $units]] {
    set unit_cells [dict get $units $unit]
    set unit_sl [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
    puts $report [format "%-28s %7d %6d" $unit $unit_cells $unit_sl]
  }
  close $report
  puts [exec cat $report_file]

  set figures [format "SLVT %.2f%% of %d cells (limit %g%%), utilization %.2f%%, %d units" \
    $slvt_share $cells $slvt_limit $utilization [expr {[dict size $units] - 1}]]
  if {$slvt_share > $slvt_limit} {
    puts "CELL_REPORT FAIL $figures"
    exit 1
  }
  puts "CELL_REPORT PASS $figures"
} message]} {
  puts "CELL_REPORT FAIL $message"
  exit 1
}
exit 0
