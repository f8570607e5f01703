# openroad -no_init -exit scripts/clock_report.tcl, with ODB_FILE (a database with a built
# tree), optionally SPEF_FILE (extracted at SS), SDC_FILE and REPORT_FILE in the environment.
# Prints one line, CLOCK_REPORT PASS or CLOCK_REPORT FAIL.

set skew_limit 80.0
set latency_limit 350.0
set worst_listed 8

if {[catch {
  source [file join [file dirname [info script]] sta_setup.tcl]
  set odb_file $::env(ODB_FILE)
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
  set report_file [expr {[info exists ::env(REPORT_FILE)] ? $::env(REPORT_FILE) : "build/checks/clock_report.rpt"}]
  file mkdir [file dirname $report_file]
  set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]

  # SLOW CORNER, PROPAGATED CLOCKS
  read_kit_libs SS
  set parasitics [read_design $odb_file $sdc_file $spef_file]
  if {!$::clock_tree_built} {
    error "no clock tree in $odb_file"
  }

  # CLOCK NETWORK
  # Walk the nets from the clk port through buffers, inverters and clock gates. Every other
  # pin on those nets is a sink: flop clock pins and the SRAMs' rclk and wclk.
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no net on the clk port"
  }
  set pending [list [$clock_port getNet]]
  set visited [dict create]
  set sinks {}
  set tree_cells 0
  set gates 0
  set inverters 0
  set dummy_loads 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master -> kind]} {
        set driven {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend driven [$output getNet]
          }
        }

        # The tree builder adds cells with an open output to balance loads.
        if {[llength $driven] == 0} {
          incr dummy_loads
          continue
        }
        incr tree_cells
        if {$kind eq "ICG"} {
          incr gates
        }
        if {$kind in {INV CKINV}} {
          incr inverters
        }
        lappend pending {*}$driven
      } else {
        lappend sinks $iterm
      }
    }
  }
  set buffers [expr {$tree_cells - $gates}]
  if {$buffers == 0} {
    error "no clock buffer on the clk network, so the tree is not built"
  }
  if {$inverters > 0} {
    error "$inverters inverters on the clk network; sink arrivals here assume a buffered tree"
  }

  # SINK ARRIVALS
  set macro_pins 0
  set latencies {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {[llength $pin] == 0} {
      set pin [sta::find_pin $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
      error "the timer has no pin $name"
    }
    if {![get_property $pin is_clock]} {
      error "$name is on the clk network but is not a clock pin"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no arrival at $name"
    }
    if {[[$inst getMaster] isBlock]} {
      incr macro_pins
    }
    lappend latencies [list $arrival [string map {\\ {}} $name]]
  }
  set macro_clock_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
          incr macro_clock_pins
        }
      }
    }
  }
  if {$macro_pins != $macro_clock_pins || $macro_pins == 0} {
    error "$macro_pins of $macro_clock_pins SRAM clock pins are on the clk network"
  }

  # SRAM CLOCK GATES
  # With SRAM_GATES=1 (the low-power derivative) every SRAM clock pin must be the only load of
  # a clock gate's output.
  set gated_pins 0
  foreach iterm $sinks {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set loads 0
    set gated 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      } elseif {[$other isOutputSignal] && [string match "ICG*" [[[$other getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated && $loads == 1} {
      incr gated_pins
    }
  }
  set require_gates [expr {[info exists ::env(SRAM_GATES)] && $::env(SRAM_GATES)}]
  if {$require_gates && $gated_pins != $macro_clock_pins} {
    error "$gated_pins of $macro_clock_pins SRAM clock pins are behind a clock gate of their own"
  }

  set flop_count 0
  foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      incr flop_count
    }
  }
  set flop_sinks [expr {[llength $latencies] - $macro_pins}]
  if {$flop_sinks < $flop_count} {
    error "$flop_sinks sinks reached from the clk port, but $flop_count registers are clocked by clk"
  }

  # FIGURES
  set latencies [lsort -real -index 0 $latencies]
  set earliest [lindex $latencies 0 0]
  set latest [lindex $latencies end 0]
  set sum 0.0
  foreach entry $latencies {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]
  set sram_latencies {}
  foreach entry $latencies {
    if {[regexp {/[rw]clk$} [lindex $entry 1]]} {
      lappend sram_latencies [lindex $entry 0]
    }
  }

  # REPORT
  set report [open $report_file w]
  puts $report "database     $odb_file"
  puts $report "parasitics   $parasitics"
  puts $report "corner       SS, late rise arrivals, propagated clock from the clk port"
  puts $report [format "sinks        %d (%d flops, %d SRAM clock pins)" [llength $latencies] $flop_sinks $macro_pins]
  puts $report [format "tree         %d buffers, %d clock gates, %d dummy loads" $buffers $gates $dummy_loads]
  puts $report ""
  puts $report [format "latency min  %7.1f ps" $earliest]
  puts $report [format "latency max  %7.1f ps (limit %.0f)" $latest $latency_limit]
  puts $report [format "latency mean %7.1f ps" $mean]
  puts $report [format "skew         %7.1f ps (limit %.0f, latest less earliest sink)" $skew $skew_limit]
  puts $report [format "SRAM pins    %7.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
  puts $report [format "SRAM gates   %d of %d SRAM clock pins each behind a gate of its own" $gated_pins $macro_clock_pins]
  puts $report ""
  puts $report "latest sinks"
  foreach entry [lrange [lreverse $latencies] 0 [expr {$worst_listed - 1}]] {
    puts $report [format "  %7.1f ps  %s" {*}$entry]
  }
  puts $report "earliest sinks"
  foreach entry [lrange $latencies 0 [expr {$worst_listed - 1}]] {
    puts $report [format "  %7.1f ps  %s" {*}$entry]
  }
  close $report
  puts [exec cat $report_file]

  # Path-based skew for comparison; only the global figure above is judged.
  report_clock_skew -setup

  set figures [format "skew %.1f ps (limit %.0f), insertion delay %.1f ps max, %.1f min, %.1f mean (limit %.0f), %d sinks, %d SRAM pins gated alone" \
    $skew $skew_limit $latest $earliest $mean $latency_limit [llength $latencies] $gated_pins]
  if {$skew > $skew_limit || $latest > $latency_limit} {
    puts "CLOCK_REPORT FAIL $figures"
    exit 1
  }
  puts "CLOCK_REPORT PASS $figures"
} message]} {
  puts "CLOCK_REPORT FAIL $message"
  exit 1
}
exit 0
