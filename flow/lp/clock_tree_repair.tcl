set block [ord::get_db_block]

# SRAM CLOCK GATES ON THEIR SUBTREE
# Each gate's clock pin first goes on the net that feeds the leaf buffer of its bank's subtree
# nearest the gate, one level above the registers.
proc lp_subtree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[lp_subtree_nets $output]
      }
    }
  }
  return $nets
}

proc lp_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc lp_distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found ax ay
  lassign [$iterm_b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc lp_drives_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gates {}
foreach entry $::sram_gate_pins {
  lassign $entry gate_name net_name
  set gate [$block findInst $gate_name]
  set clock_pin [$gate findITerm CLK]
  set best ""
  foreach net [lp_subtree_nets [$block findNet $net_name]] {
    set driver [lp_driver $net]
    if {![lp_drives_flop $net] || $driver eq "NULL"} {
      continue
    }
    set distance [lp_distance $driver $clock_pin]
    if {$best eq "" || $distance < $best_distance} {
      set best [[[$driver getInst] findITerm A] getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "No leaf of $net_name for $gate_name."
  }
  $clock_pin connect $best
  lappend gates [list $gate [$block findNet $net_name]]
}

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK BALANCE
# An ICG into a macro pin takes about 50 ps at SS even in SLVT, twice a leaf buffer, so the pin
# is late on the leaf's parent, and a north bank's gates sit up to 75 um from their subtree's
# root. Late SRAM clocks cost hold buffers on the macro's 144 inputs, so the target is 10 ps
# before the median flop arrival. The nets of each bank's subtree within 120 um of its gates
# are ranked by the arrival they are predicted to give, and the four best are measured, all
# banks in one timing update a trial. Each gate keeps the net measured nearest the target.
proc lp_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property [sta::find_pin $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 957 "No clock arrival at $name."
  }
  return $value
}

proc lp_macro_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 958 "[$gate getName] drives no SRAM pin."
}

set arrivals {}
foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    lappend arrivals [lp_arrival [$inst findITerm CLK]]
  }
}
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set target [expr {$median - 10.0}]

# CANDIDATE NETS
set trials {}
set measured [dict create]
foreach entry $gates {
  lassign $entry gate bank_net
  set input [$gate findITerm CLK]
  set error [expr {[lp_arrival [lp_macro_pin $gate]] - $target}]
  dict set measured [$gate getName] [$input getNet] $error
  set own_delay [expr {[lp_arrival [lp_macro_pin $gate]] - [lp_arrival $input]}]
  set ranked {}
  foreach net [lp_subtree_nets $bank_net] {
    set driver [lp_driver $net]
    if {$driver eq "NULL" || $net eq [$input getNet] || [lp_distance $driver $input] > 120000} {
      continue
    }
    lappend ranked [list [expr {abs([lp_arrival $driver] + $own_delay - $target)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  set trial 0
  foreach candidate [lrange $ranked 0 3] {
    dict lappend trials $trial [list $gate [lindex $candidate 1]]
    incr trial
  }
}

# TRIALS
dict for {trial moves} $trials {
  foreach move $moves {
    lassign $move gate net
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $net
  }
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move gate net
    dict set measured [$gate getName] $net [expr {[lp_arrival [lp_macro_pin $gate]] - $target}]
  }
}

# BEST NET OF EACH GATE
foreach entry $gates {
  set gate [lindex $entry 0]
  set input [$gate findITerm CLK]
  set best ""
  dict for {net error} [dict get $measured [$gate getName]] {
    puts [format "SRAM clock trial: %s on %s, %+.1f ps from the target %.1f" [$gate getName] [$net getName] \
      $error $target]
    if {$best eq "" || abs($error) < abs($best_error)} {
      set best $net
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  puts [format "SRAM clock balance: %s on %s, %+.1f ps from the target" [$gate getName] [$best getName] $best_error]
}
estimate_parasitics -placement

# RELEASE POST-TREE HOOK
# Flop balance, setup and hold repair and the clock report. It finds no SRAM pins of its own.
source $::env(PROJECT_DIR)/flow/scripts/clock_tree_repair.tcl
