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

set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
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
# The buffers go to legal sites before their arrivals are measured.
detailed_placement

# CONSTRAINTS WITH THE TREE
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# CLOCK ARRIVAL BALANCE
# Skew is judged over every clk sink, the latest less the earliest. An SRAM buffer hung from
# its leaf's parent arrived 30 to 45 ps after its bank's registers, and a flop on a lightly
# loaded leaf arrived up to 40 ps before the rest. So each SRAM buffer is moved to the net of
# its own bank's subtree whose arrival, plus the buffer's own delay, comes nearest the median
# flop arrival; and each flop more than 30 ps from the median is moved to the leaf of its own
# branch, within 60 um, that brings it nearest. A sink never leaves its clock gate's branch,
# so the logic does not change.
proc sta_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
  set pin [sta::find_pin [sta_name $iterm]]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 943 "The timer has no pin [sta_name $iterm]."
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 944 "No clock arrival at [sta_name $iterm]."
  }
  return $value
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The nets of one branch: its root and every buffer output below it, up to the next gate.
proc branch_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]] && ![string match "sram_clock_buffer_*" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[branch_nets $output]
      }
    }
  }
  return $nets
}

proc branch_root {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found ax ay
  lassign [$iterm_b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc clk_flops {} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc median_flop_arrival {} {
  set arrivals {}
  foreach inst [clk_flops] {
    lappend arrivals [arrival [$inst findITerm CLK]]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

set sram_buffers {}
foreach inst [$block getInsts] {
  if {[string match "sram_clock_buffer_*" [$inst getName]]} {
    lappend sram_buffers $inst
  }
}
# Each round measures the SRAM pins on the net they hang from, then tries the untried net that
# is predicted nearest; the best net measured is kept.
set target [median_flop_arrival]
set measured [dict create]
for {set round 0} {$round < 4} {incr round} {
  set moved 0
  foreach buffer $sram_buffers {
    set input [$buffer findITerm A]
    set output [$buffer findITerm Y]
    set macro_pin ""
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set macro_pin $iterm
      }
    }
    set name [$buffer getName]
    set own_delay [expr {[arrival $macro_pin] - [arrival $input]}]
    set error [expr {abs([arrival $macro_pin] - $target)}]
    dict set measured $name [$input getNet] $error
    puts [format "clock balance round %d: %s on %s, %.1f ps from the median %.1f" $round $name \
      [[$input getNet] getName] $error $target]
    set best ""
    set best_error $error
    foreach net [branch_nets [branch_root [$input getNet]]] {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || [dict exists $measured $name $net] || [distance $driver $input] > 50000} {
        continue
      }
      set predicted [expr {abs([arrival $driver] + $own_delay - $target)}]
      if {$predicted < $best_error} {
        set best $net
        set best_error $predicted
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}
foreach buffer $sram_buffers {
  set name [$buffer getName]
  set input [$buffer findITerm A]
  set best ""
  dict for {net error} [dict get $measured $name] {
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
  }
  puts [format "clock balance: %s on %s, %.1f ps from the median" $name [$best getName] $best_error]
}
estimate_parasitics -placement

set target [median_flop_arrival]
set moved_flops 0
foreach inst [clk_flops] {
  set clock_pin [$inst findITerm CLK]
  set flop_arrival [arrival $clock_pin]
  if {abs($flop_arrival - $target) <= 30.0} {
    continue
  }
  set current [$clock_pin getNet]
  set offset [expr {$flop_arrival - [arrival [driver_iterm $current]]}]
  set best $current
  set best_error [expr {abs($flop_arrival - $target)}]
  foreach net [branch_nets [branch_root $current]] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [distance $driver $clock_pin] > 60000} {
      continue
    }
    # Leaves only: nets that already drive a flop.
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set error [expr {abs([arrival $driver] + $offset - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne $current} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved_flops
    puts [format "clock balance: %s %.1f ps from the median, moved from %s to %s" \
      [$inst getName] [expr {$flop_arrival - $target}] [$current getName] [$best getName]]
  }
}
puts "clock balance: $moved_flops flops moved to another leaf of their branch"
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
