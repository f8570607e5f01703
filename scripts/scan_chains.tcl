# openroad -no_init -exit scripts/scan_chains.tcl, with ODB_FILE, CHAIN_FILE and NETLIST_FILE
# in the environment, and optionally EDIT_TCL. Traces every chain from scan_in[i] to
# scan_out[i] and writes one line a chain: index, flops, inverting cells. EDIT_TCL is sourced
# after the trace and before the netlist is written, so a damaged netlist can be checked
# against the chains of the intact database.

set chain_count 16

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# Chain stops reached from a net through buffers and inverters: scan inputs of scan flops and
# scan_out ports, each with the number of inverters passed.
proc chain_stops {net inversions depth} {
  if {$depth > 32} {
    error "buffer loop on [$net getName]"
  }
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend stops [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend stops {*}[chain_stops $output [expr {$inversions + ($kind eq "INV")}] [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend stops [list port $index $inversions]
    }
  }
  return $stops
}

if {[catch {
  set odb_file $::env(ODB_FILE)
  if {![file readable $odb_file]} {
    error "cannot read $odb_file"
  }
  read_db $odb_file
  set block [ord::get_db_block]

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
    }
  }
  if {$scan_flops == 0} {
    error "no scan flops in $odb_file"
  }

  # TRACE
  set seen [dict create]
  set lines {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan_in\[$chain\] is not connected"
    }
    set net [$port getNet]
    set flops 0
    set inverters 0
    set names {}
    while {1} {
      set stops [chain_stops $net 0 0]
      if {[llength $stops] != 1} {
        error "chain $chain forks or ends after $flops flops, on net [$net getName] ([llength $stops] scan inputs or ports)"
      }
      lassign [lindex $stops 0] kind target inversions
      incr inverters $inversions
      if {$kind eq "port"} {
        if {$target != $chain} {
          error "chain $chain ends on scan_out\[$target\]"
        }
        break
      }
      if {[dict exists $seen [$target getName]]} {
        error "chain $chain meets [$target getName] a second time"
      }
      dict set seen [$target getName] $chain
      lappend names [$target getName]
      incr flops
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "chain $chain ends at the open QN of [$target getName]"
      }
    }
    lappend lines [concat $chain $flops $inverters $names]
  }
  if {[dict size $seen] != $scan_flops} {
    error "[dict size $seen] of $scan_flops scan flops are on the chains"
  }

  set handle [open $::env(CHAIN_FILE) w]
  puts $handle [join $lines \n]
  close $handle
  puts "traced $chain_count chains, [dict size $seen] flops"

  # NETLIST
  if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
    source $::env(EDIT_TCL)
  }
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
} message]} {
  puts "SCAN_SHIFT FAIL $message"
  exit 1
}
exit 0
