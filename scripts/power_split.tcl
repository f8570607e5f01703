# openroad -no_init -exit scripts/power_split.tcl, run by scripts/power_split with POWER_RUN and OUT_DIR set

if {[catch {
  set run $::env(POWER_RUN)
  set out $::env(OUT_DIR)

  # SIGN-OFF SESSION
  # The libraries, layout, parasitics, port loads and activity are the ones that the sign-off's
  # power script read, taken from its own settings lines.
  set script [file join $run power power.tcl]
  if {![file readable $script]} {
    error "cannot read $script"
  }
  namespace eval ::so {}
  set settings 0
  foreach line [split [exec cat $script] "\n"] {
    if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
      eval $line
      incr settings
    }
  }
  if {$settings != 4} {
    error "found $settings of the 4 settings lines in $script"
  }
  foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate [file join $run power ports.sdc]]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  suppress_message STA 1212
  foreach lib $::so::libs {
    read_liberty $lib
  }
  read_db $::so::odb
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
  read_spef $::so::spef
  sta::set_path_divider /
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source [file join $run power ports.sdc]
  source $::so::annotate

  # INSTANCES OF INTEREST
  set flops {}
  set gates {}
  set macros {}
  foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF)} $cell]} {
      lappend flops $inst
    } elseif {[regexp {^ICG} $cell]} {
      lappend gates $inst
    } elseif {$cell eq "fakeregfile_128x64"} {
      lappend macros $inst
    }
  }
  if {[llength $flops] == 0 || [llength $gates] == 0 || [llength $macros] != 8} {
    error "found [llength $flops] flops, [llength $gates] clock gates and [llength $macros] SRAMs"
  }

  proc pin_of {inst name} {
    set pin [get_pins -quiet -of_objects $inst -filter "name==$name"]
    if {[llength $pin] != 1} {
      error "[get_full_name $inst] has no pin $name"
    }
    return $pin
  }

  proc net_of {pin} {
    return [get_nets -quiet -of_objects $pin]
  }

  proc driver_of {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        return [get_cells -of_objects $pin]
      }
    }
    return ""
  }

  proc output_of {inst} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        return [net_of $pin]
      }
    }
    return ""
  }

  # FLOP CONNECTIONS
  # For a flop that synthesis gave an enable, the enable logic is taken as the cell driving D
  # and every cell within three levels of D that reads the flop's own output, directly or
  # through one inverter or buffer. The flops within five levels of D are listed too.
  set sinks [dict create]
  set connections [open [file join $out flop_connections.tsv] w]
  puts $connections "instance\tcell\tclock_driver\tenable_cells\tcone_flops"
  foreach flop $flops {
    set name [get_full_name $flop]
    set clock_net [net_of [pin_of $flop CLK]]
    set clock_driver [expr {$clock_net eq "" ? "" : [driver_of $clock_net]}]
    if {$clock_driver eq ""} {
      error "no driver on the clock pin of $name"
    }
    set clock_driver_name [get_full_name $clock_driver]
    if {![dict exists $sinks $clock_driver_name]} {
      dict set sinks $clock_driver_name [expr {[llength [get_pins -of_objects $clock_net]] - 1}]
    }

    set enable_cells "-"
    set cone_flops "-"
    if {[regexp {FFE_} $name]} {
      set own [net_of [pin_of $flop QN]]
      set outputs [list [get_full_name $own]]
      foreach load [get_pins -of_objects $own] {
        set load_cell [get_cells -of_objects $load]
        if {[get_property $load direction] eq "input" && [regexp {^(INV|BUF)} [get_property $load_cell ref_name]]} {
          lappend outputs [get_full_name [output_of $load_cell]]
        }
      }
      set enable_cells {}
      set cone_flops {}
      set level [list [driver_of [net_of [pin_of $flop D]]]]
      for {set depth 1} {$depth <= 5 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach cell $level {
          if {$cell eq ""} {
            continue
          }
          set cell_type [get_property $cell ref_name]
          if {[regexp {^(SDF|DFF)} $cell_type]} {
            lappend cone_flops [get_full_name $cell]
            continue
          }
          if {$cell_type eq "fakeregfile_128x64"} {
            continue
          }
          if {$depth == 1} {
            lappend enable_cells [get_full_name $cell]
          }
          foreach pin [get_pins -of_objects $cell] {
            set net [net_of $pin]
            if {[get_property $pin direction] ne "input" || $net eq ""} {
              continue
            }
            if {$depth <= 3 && [get_full_name $net] in $outputs} {
              lappend enable_cells [get_full_name $cell]
            } else {
              lappend next [driver_of $net]
            }
          }
        }
        set level [lsort -unique $next]
      }
      set enable_cells [expr {[llength $enable_cells] > 1 ? [join [lsort -unique $enable_cells] ,] : "none"}]
      set cone_flops [expr {[llength $cone_flops] ? [join [lsort -unique $cone_flops] ,] : "none"}]
    }
    puts $connections [join [list $name [get_property $flop ref_name] $clock_driver_name $enable_cells $cone_flops] \t]
  }
  close $connections

  set loads [open [file join $out clock_driver_loads.tsv] w]
  puts $loads "driver\tload_pins"
  dict for {driver count} $sinks {
    puts $loads "$driver\t$count"
  }
  close $loads

  # POWER WITH THE SIGN-OFF'S ACTIVITY
  proc write_power {file instances} {
    set table [open $file w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $instances {
      puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
  }

  set measured [concat $flops $gates $macros]
  write_power [file join $out power_signoff.tsv] $measured

  # POWER WITH ONLY THE CLOCK PINS TOGGLING
  # A flop keeps the power of its clock pin when its data, scan and output pins are held. A
  # gate keeps its clock and enable pins, and an SRAM loses both clock pins. Every duty is read
  # before the first pin is held, since reading one after a change propagates the whole design.
  set held {}
  foreach group [list $flops $gates $macros] names {{D SI SE QN} {GCLK} {rclk wclk}} {
    foreach inst $group {
      foreach name $names {
        set pin [pin_of $inst $name]
        lappend held $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  write_power [file join $out power_held.tsv] $measured

  puts "POWER_SPLIT_TCL DONE [llength $flops] flops, [llength $gates] gates, [llength $macros] SRAMs"
} message]} {
  puts "POWER_SPLIT FAIL $message"
  exit 1
}
exit 0
