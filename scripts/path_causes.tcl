# openroad -no_init -exit scripts/path_causes.tcl, with ODB_FILE, REPORT_FILE and optionally
# SPEF_FILE, LAYER_RC, SDC_FILE, PATHS (default 200) and CORNER (default SS) in the
# environment. For the worst setup path to each of the worst endpoints, writes what makes it
# long: slack, the clock gates over its launch and capture registers and their clock arrivals,
# the data path's cell and wire delay, its cell count and Vt mix. Endpoints are grouped by the
# unit of the capturing register, and each gate's branch gets its sinks' mean clock arrival,
# so a gate whose registers are clocked late or early against the others shows. A report with
# no limit: any error stops it with PATH_CAUSES FAIL.

if {[catch {
  source [file join [file dirname [info script]] sta_setup.tcl]
  set odb_file $::env(ODB_FILE)
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
  set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : ""}]
  set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 200}]
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  read_kit_libs $corner
  set parasitics [read_design $odb_file $sdc_file $spef_file $layer_rc]
  set block [ord::get_db_block]

  # CLOCK GATES AND THEIR BRANCHES
  # Each register's clock pin is traced up through buffers to the gate or port that drives it.
  proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        return "port"
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match "ICG*" $master]} {
        return [$inst getName]
      }
      if {![regexp {^(BUF|INV|CKINV)} $master] && ![string match "sram_clock_buffer_*" [$inst getName]]} {
        return [$inst getName]
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        return [$inst getName]
      }
      set net [$input getNet]
    }
    return "unclocked"
  }
  proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] /]
    if {[llength $parts] < 2} {
      return "top"
    }
    regsub {\[[0-9]+\]} [lindex $parts 0] {} unit
    return $unit
  }
  proc clock_arrival {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    return $value
  }

  set gate_of [dict create]
  set branch [dict create]
  foreach inst [$block getInsts] {
    set clock_pin ""
    foreach pin {CLK clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set clock_pin $iterm
        break
      }
    }
    if {$clock_pin eq "" || [string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match "*DF*" $master] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [clock_source $clock_pin]
    set name [string map {\\ {}} [$inst getName]]
    dict set gate_of $name $gate
    set arrival [clock_arrival "$name/[[$clock_pin getMTerm] getName]"]
    if {$arrival ne ""} {
      dict lappend branch $gate $arrival
    }
  }

  set report [open $::env(REPORT_FILE) w]
  puts $report "database     $odb_file"
  puts $report "timing       $corner, $sdc_file, $parasitics"
  puts $report ""
  puts $report "CLOCK BRANCHES (register clock arrival at $corner, ps)"
  puts $report [format "%-40s %6s %8s %8s %8s" branch sinks mean min max]
  foreach gate [lsort [dict keys $branch]] {
    set values [dict get $branch $gate]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    dict set branch_mean $gate [expr {$sum / [llength $values]}]
    puts $report [format "%-40s %6d %8.1f %8.1f %8.1f" $gate [llength $values] \
      [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
  }

  # WORST PATHS
  # report_checks writes each path's points, clock tree included, as JSON (times in seconds).
  package require json
  set json_file [file rootname $::env(REPORT_FILE)].json
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format json > $json_file
  set handle [open $json_file]
  set text [read $handle]
  close $handle
  # Warnings may come ahead of the JSON in the same stream.
  set text [string range $text [string first "\{\"checks\"" $text] end]
  set checks [dict get [json::json2dict $text] checks]
  if {[llength $checks] == 0} {
    error "no setup path in $odb_file"
  }
  set by_unit [dict create]
  set rows {}
  foreach check $checks {
    set slack [expr {1e12 * [dict get $check slack]}]
    set points [dict get $check source_path]
    set start_pin [string map {\\ {}} [dict get $check startpoint]]
    set start_inst [expr {[string first / $start_pin] >= 0 ? [file dirname $start_pin] : $start_pin}]
    # The launch clock arrives at the start register's clock pin; a port starts at 0.
    set launch_clock 0.0
    if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
      set launch_clock [expr {1e12 * [dict get [lindex [dict get $check source_clock_path] end] arrival]}]
    }
    set first 0
    set cells 0
    set vt [dict create L 0 R 0 SL 0 other 0]
    set cell_delay 0.0
    set wire_delay 0.0
    set previous ""
    foreach point [lrange $points $first end] {
      set arrival [expr {1e12 * [dict get $point arrival]}]
      set inst [dict get $point instance]
      if {$previous ne ""} {
        set step [expr {$arrival - [lindex $previous 1]}]
        if {$inst ne "" && $inst eq [lindex $previous 0]} {
          set cell_delay [expr {$cell_delay + $step}]
          incr cells
          if {[regexp {_ASAP7_75t_(L|R|SL)$} [dict get $point cell] -> flavour]} {
            dict incr vt $flavour
          } else {
            dict incr vt other
          }
        } else {
          set wire_delay [expr {$wire_delay + $step}]
        }
      }
      set previous [list $inst $arrival]
    }
    set data [expr {[lindex $previous 1] - $launch_clock}]
    set capture_clock 0.0
    if {[dict exists $check target_clock_path]} {
      set target [dict get $check target_clock_path]
      if {[llength $target] > 0} {
        set capture_clock [expr {1e12 * [dict get [lindex $target end] arrival]}]
      }
    }
    set end_pin [string map {\\ {}} [dict get $check endpoint]]
    set launch_gate [expr {[dict exists $gate_of $start_inst] ? [dict get $gate_of $start_inst] : "port"}]
    set capture_gate [expr {[dict exists $gate_of [file dirname $end_pin]] ? [dict get $gate_of [file dirname $end_pin]] : "port"}]
    set unit [unit_of $end_pin]
    dict lappend by_unit $unit $slack
    lappend rows [format "%8.1f %7.1f %7.1f %7.1f %5d %3d/%3d/%3d  %-36s %-36s %s -> %s" $slack $data \
      $cell_delay $wire_delay $cells [dict get $vt L] [dict get $vt R] [dict get $vt SL] \
      "[string map {/u_icg {} .u_gate {}} $launch_gate] [format %.1f $launch_clock]" \
      "[string map {/u_icg {} .u_gate {}} $capture_gate] [format %.1f $capture_clock]" \
      $start_pin $end_pin]
  }
  puts $report ""
  puts $report "WORST ENDPOINTS BY CAPTURING UNIT"
  puts $report [format "%-16s %8s %8s %8s" unit endpoints worst "below 0"]
  dict for {unit slacks} $by_unit {
    set negative 0
    foreach value $slacks {
      if {$value < 0} {
        incr negative
      }
    }
    puts $report [format "%-16s %8d %8.1f %8d" $unit [llength $slacks] [lindex [lsort -real $slacks] 0] $negative]
  }
  puts $report ""
  puts $report "WORST PATHS (ps; data is the data path from the launch clock pin; Vt count L/R/SL)"
  puts $report [format "%8s %7s %7s %7s %5s %11s  %-28s %-28s %s" slack data cells wires count "Vt L/R/SL" \
    "launch gate, clock" "capture gate, clock" "path"]
  foreach row $rows {
    puts $report $row
  }
  close $report
  puts [format "PATH_CAUSES %d paths, worst %s ps" [llength $rows] [expr {[llength $rows] ? [lindex [lindex $rows 0] 0] : "none"}]]
} message]} {
  puts "PATH_CAUSES FAIL $message"
  exit 1
}
