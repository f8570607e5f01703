# SPEED GRADE 1100: LANE GATE BALANCE
# The grant loop runs between the four lane pairs' registers, each pair under its own clock
# gate. The tree builder balances the gates' branches only coarsely: on the first grade trial
# the means of the lane branches' register arrivals at SS spread over 19 ps, and the worst
# path was launched under the latest branch and captured under the earliest. Each lane gate
# whose branch is more than SUTTON_LANE_BALANCE_PS early against the latest lane branch gets a
# buffer in front of its clock pin, of the size (from BUFFERS) whose measured delay brings its
# branch mean nearest the latest; a buffer that brings it no nearer is taken out again. Only
# the gates' clock pins are touched, so the logic does not change.
# Sourced with the tree built, the SDC read and propagated clocks.

set sutton_lane_balance_ps [expr {[info exists ::env(SUTTON_LANE_BALANCE_PS)] ? $::env(SUTTON_LANE_BALANCE_PS) : 5.0}]
set sutton_balance_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_R}

namespace eval sutton_balance {
  # The registers and macros below a gate: its output net and every buffer or inverter below it.
  proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      } else {
        lappend sinks $iterm
      }
    }
    return $sinks
  }

  proc pin_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }

  proc mean_arrival {gate} {
    set sum 0.0
    set count 0
    foreach iterm [branch_sinks [[$gate findITerm GCLK] getNet]] {
      set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set sum [expr {$sum + $value}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error FLW 945 "No clock arrival below [$gate getName]."
    }
    return [expr {$sum / $count}]
  }
}

set block [ord::get_db_block]
set lane_gates {}
foreach inst [$block getInsts] {
  if {[string match "g_lane_gate*u_icg" [string map {\\ {}} [$inst getName]]]} {
    lappend lane_gates $inst
  }
}
if {[llength $lane_gates] != 4} {
  utl::error FLW 946 "Expected four lane gates, found [llength $lane_gates]."
}

estimate_parasitics -placement
set latest 0.0
foreach gate $lane_gates {
  set mean([$gate getName]) [sutton_balance::mean_arrival $gate]
  set latest [expr {max($latest, $mean([$gate getName]))}]
  puts [format "lane gate balance: %s branch mean %.1f ps" [$gate getName] $mean([$gate getName])]
}

set index 0
foreach gate $lane_gates {
  set name [$gate getName]
  set before [expr {$latest - $mean($name)}]
  if {$before <= $sutton_lane_balance_ps} {
    continue
  }
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  lassign [$gate getLocation] x y
  set buffer_name "lane_balance_buffer_$index"
  insert_buffer -net [$net getName] -load_pins [list [sutton_balance::pin_name $clock_pin]] \
    -buffer_cell [lindex $sutton_balance_buffers 0] -buffer_name $buffer_name \
    -net_name "lane_balance_$index" -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  # insert_buffer may add a suffix to the names it is given: the buffer is the new driver.
  set buffer ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [$clock_pin getNet] eq $net || ![string match "BUF*" [[$buffer getMaster] getName]]} {
    utl::error FLW 947 "insert_buffer put no buffer in front of [$gate getName]."
  }
  set buffer_name [string map {\\ {}} [$buffer getName]]
  detailed_placement
  # A buffer must take at least half of the difference off.
  set best ""
  set best_error [expr {$before / 2.0}]
  foreach cell $sutton_balance_buffers {
    replace_cell [sta::find_instance $buffer_name] [lindex [get_lib_cells */$cell] 0]
    estimate_parasitics -placement
    set error [expr {abs($latest - [sutton_balance::mean_arrival $gate])}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best eq ""} {
    # Taken out by hand: remove_buffers with a name it cannot match strips every buffer.
    set inserted_net [[$buffer findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inserted_net
    estimate_parasitics -placement
    puts [format "lane gate balance: %s %.1f ps early, no buffer brings it nearer" $name $before]
    continue
  }
  replace_cell [sta::find_instance $buffer_name] [lindex [get_lib_cells */$best] 0]
  detailed_placement
  estimate_parasitics -placement
  puts [format "lane gate balance: %s %.1f ps early, %s in front of its clock pin, now %.1f ps off" \
    $name $before $best [expr {$latest - [sutton_balance::mean_arrival $gate]}]]
  incr index
}
