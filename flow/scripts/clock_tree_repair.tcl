set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pins, driven from the same net as the
# nearest leaf buffer below its bank gate, so it is clocked at the depth of the registers
# that feed and read it. Hung on the leaf itself, its two 25 fF pins took that leaf's
# registers to 152 ps of clock slew against the 60 ps limit.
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

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend sram_pins $inst_name [list $pin $net_name]
}
set index 0
dict for {inst_name pins} $sram_pins {
  set macro [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set iterms {}
  set x 0
  set y 0
  foreach entry $pins {
    set iterm [$macro findITerm [lindex $entry 0]]
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
    lappend iterms $iterm
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]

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
  set parent [[[net_driver $best] findITerm A] getNet]

  # The pins are on the macro's edge, so the buffer starts there and detailed placement
  # moves it to the nearest free site.
  set buffer [odb::dbInst_create $block $sram_buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s from %s" $inst_name [$buffer getName] [$parent getName]]
  incr index
}

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]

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
