set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each pin joins the output net of the leaf buffer nearest to it below its own clock gate,
# so the SRAM is clocked with the registers that feed and read it.
proc leaf_nets {net} {
  set leaves {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      # A buffer without output is one of the tree builder's dummy loads.
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } else {
      set drives_sink 1
    }
  }
  if {$drives_sink} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    lassign [[net_driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]

# scan_en is held low in functional mode and is left free in the flow only, so that the shift
# paths get hold repair. Its branch to the reg_clk chain has no functional timing, and the
# crossing bound, counted from the core clock's mean arrival at the port, is shorter than the
# trip from the south edge to the register port's flops at the north edge.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
estimate_parasitics -placement

# REPAIR AT SS AND FF
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT AT SS
# report_clock_skew and report_clock_latency fail with -clocks in this OpenSTA, so every clock
# is reported. A failed report must not lose the repaired database.
set report_file $::env(REPORTS_DIR)/cts_clock.rpt
if {[catch {
  report_clock_skew -setup -scenes slow -digits 1 > $report_file
  report_clock_skew -hold -scenes fast -digits 1 >> $report_file
  report_clock_latency -scenes slow -digits 1 >> $report_file
} message]} {
  puts "clock report failed: $message"
}
puts [exec cat $report_file]
