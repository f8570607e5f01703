set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELLS PER UNIT
# A unit is the first level of the hierarchy below the top; generate indexes are dropped so
# the lanes, banks and slices of one unit add up.
set counts [dict create]
set areas [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set path [split [string map {\\ {}} [$inst getName]] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  regsub -all {\[\d+\]} $unit {} unit
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {![dict exists $counts $unit]} {
    dict set counts $unit 0
    dict set areas $unit 0.0
    dict set flops $unit 0
  }
  dict incr counts $unit
  dict set areas $unit [expr {[dict get $areas $unit] + $area}]
  if {[string match "DFF*" [$master getName]]} {
    dict incr flops $unit
  }
}
set report [open $::env(REPORTS_DIR)/unit_cells.rpt w]
puts $report [format "%-28s %8s %8s %10s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
  set unit_flops [dict get $flops $unit]
  puts $report [format "%-28s %8d %8d %10.1f" $unit [dict get $counts $unit] $unit_flops [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  incr total_flops $unit_flops
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-28s %8d %8d %10.1f" total $total_cells $total_flops $total_area]
close $report
puts [exec cat $::env(REPORTS_DIR)/unit_cells.rpt]

# SCAN REPLACEMENT
# Every flop becomes SDFH of the same drive and flavour. OpenROAD's scan_replace crashes on
# this kit and odb can't swap masters with more pins, so each flop is rebuilt under its own
# name. SE goes to scan_en now; SI is stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 911 "No scan flop for $name."
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![[$inst getMaster] isBlock] && [[$inst getMaster] isSequential] && ![string match "ICG*" $name] && ![string match "SDFH*" $name]} {
    utl::error FLW 912 "[$inst getName] ($name) has no scan replacement."
  }
}
puts "scan replacement: $swapped flops rebuilt as SDFH"
