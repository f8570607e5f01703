# TIMING ECO ON THE ROUTED DATABASE
# Run by 'make eco' in the flow's environment (ORFS 'run', FLOW_VARIANT eco). Slew and
# capacitance, then setup, then hold are repaired against the extracted parasitics of the
# routed design at both corners, the new and moved cells are routed incrementally, and the
# result becomes this variant's 6_1_fill.odb, from which the final report and the GDS are
# written again. An extraction of the result then stops the stage on a slew or capacitance miss.
#   SUTTON_BASE_RESULTS  the results folder of the routed run (6_final.odb, .spef, .sdc)
#   SUTTON_FUNC_SDC      the functional constraints
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(SUTTON_BASE_RESULTS)
# Margin 6 ps: route-2 had 8 endpoints below 0, 21 below 6 and 181 below 10. At 10 ps, 166
# buffers went in, most on the update inputs by the west edge, and the router left 13 to 18
# shorts there; the routed hold came out 4.7 ps below the repaired.
set hold_margin 6
read_db $base/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS AND CONSTRAINTS
# The SDC measures port budgets from the propagated clock, so the parasitics come first, and
# they are read again once the SDC has set the port loads.
proc read_parasitics {base} {
  foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
  }
}
read_parasitics $base
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $base

proc report_worst {label} {
  foreach {scene side name} {slow max setup fast min hold} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    puts [format "eco %s: %s at %s %.1f ps" $label $name $scene [sta::time_sta_ui $worst]]
  }
  puts [format "eco %s: %d pins over their slew limit, %d over their capacitance limit" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_worst before
report_checks -scenes fast -path_delay min -group_path_count 10 -format end

# ROUTING OF THE CHANGES
# Only new and resized cells move, and every net on a cell that is new or moved loses its wires
# and is routed again.
proc snapshot {block} {
  set placed [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return [list $placed $masters]
}

proc place_changes {block placed masters} {
  # New cells get a site of room on each side, so that their pins and their neighbours' stay
  # reachable: without it, the router left 13 shorts around new hold buffers in the dense lane
  # registers by the west edge.
  set padded {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      lappend padded [sta::find_instance [string map {\\ {}} [$inst getName]]]
    }
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  # The others are locked while the new and resized cells are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set rerouted 0
  set new_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
      continue
    }
    if {![dict exists $placed $name]} {
      if {[incr new_cells] <= 10} {
        puts "eco: new cell $name [[$inst getMaster] getName]"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "eco: $new_cells new cells, $rerouted nets to route again"
}

# A routed design can stop the router on a pin that lost its access point (DRT-1231). That
# net's wires are then removed too and the router runs again, at most three times.
proc route_eco {block} {
  set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $drc_report
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    # The error's text is in the log only.
    flush stdout
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    # The log gives the database's name, brackets escaped.
    set pin_name [lindex $pins end]
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net on $pin_name after: $message"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: routing again without the wires of [[$iterm getNet] getName]"
  }
  # The signal nets named in the router's remaining violations
  if {![file exists $drc_report]} {
    return {}
  }
  set report [open $drc_report]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
  close $report
  return [lmap entry $nets {string range $entry 4 end}]
}

proc route_changes {block} {
  # Nets left in a violation lose their wires and are routed again, at most twice.
  for {set round 0} {1} {incr round} {
    set violating [route_eco $block]
    if {[llength $violating] == 0} {
      puts "eco: detailed route clean"
      break
    }
    if {$round >= 2} {
      puts "eco: WARNING detailed route left violations on [llength $violating] nets: [lrange $violating 0 9]"
      break
    }
    set cleared 0
    foreach name $violating {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: $cleared nets in violations routed again"
  }
}

# REPAIR
# The routed run's SPEF times the repair. The slew margin of 20% covers the estimate of the
# nets that the repair creates: a 112-sink bitmap net read 375 ps of slew, routed behind a
# buffer that repair_design had judged enough with no margin. On route-3's SPEF a 20% margin
# found the same single net to repair as none.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
lassign [snapshot $block] placed masters
global_route -start_incremental
repair_design -slew_margin 20 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_worst repaired
place_changes $block $placed $masters
global_route -end_incremental
route_changes $block
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route.sdc 6_1_fill.sdc 6_final.sdc} {
  file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/$name
}

# EXTRACTION CHECK
# OpenRCX on the result, as the final report runs it, after the database is written: the
# extraction drops the router's patches from the database in memory. A slew or capacitance
# miss stops the stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set check_spef $::env(RESULTS_DIR)/eco_check.spef
write_spef $check_spef
foreach corner {slow fast} {
  read_spef -corner $corner $check_spef
}
file delete $check_spef
report_worst extracted
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  error "eco: slew or capacitance misses remain after extraction"
}
