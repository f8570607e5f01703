# Run by 'make GRADE=b0 eco' after flow/b0/eco_patch.tcl, on the patched and placed database
# 5_4_eco_placed.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start $::env(SUTTON_START_RESULTS)
read_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]

source $::env(PROJECT_DIR)/flow/b0/report_worst.tcl

# WHOLE-BLOCK ROUTING
# Routed around the old wires, the patch's nets left router markers at the spare groups' tie
# nets and among the patch cells that no rerouting of those nets removed (109 on route-4). Every
# signal wire but the clock tree's is therefore removed, and global and detailed routing run on
# the whole block. Placement and the clock tree's wires are kept.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco_b0: wires of $cleared signal nets removed"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose

# A pin that lost its access point stops the router (DRT-1231): that net's wires go too and the
# router runs again, at most three times. Nets left in violations are then routed again twice.
proc route_once {block} {
  set drc_report $::env(REPORTS_DIR)/eco_b0_route_drc.rpt
  for {set attempt 0} {1} {incr attempt} {
    file delete -force $drc_report
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    flush stdout
    set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$attempt >= 3 || [llength $pins] == 0} {
      error $message
    }
    set iterm [$block findITerm [lindex $pins end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_b0: no net on [lindex $pins end] after: $message"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {![file exists $drc_report]} {
    return {}
  }
  set stream [open $drc_report]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  return [lmap entry $nets {string range $entry 4 end}]
}

for {set round 0} {1} {incr round} {
  set violating [route_once $block]
  if {[llength $violating] == 0} {
    puts "eco_b0: detailed route clean"
    break
  }
  if {$round >= 2} {
    error "eco_b0: detailed route left violations on [llength $violating] nets: [lrange $violating 0 9]"
  }
  foreach name $violating {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route.sdc 6_1_fill.sdc 6_final.sdc} {
  file copy -force $start/6_final.sdc $::env(RESULTS_DIR)/$name
}

# EXTRACTION CHECK
# OpenRCX on the result, as the final report runs it; a slew or capacitance miss stops the stage.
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
  error "eco_b0: slew or capacitance misses remain after extraction"
}
