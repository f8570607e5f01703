# WHOLE-BLOCK ROUTING AFTER THE TIMING ECO
# Run by 'make eco' after flow/scripts/eco_repair.tcl, in the same flow variant. When the ECO's
# detailed route left router markers (REPORTS_DIR/eco_route_drc.rpt not empty), every signal
# wire but the clock tree's is removed, and the block is routed again from global routing,
# keeping the ECO's placement and the clock tree. On the grade and on the derivative the ECO
# left 20 and 121 markers, shorts among them, beside its new hold buffers by the west edge, and
# two more rounds on the violating nets did not move them; stepping B0's patch met the same and
# routed clean this way. The rerouted database, its extraction and the SDC go to
# RESULTS_DIR/rerouted as 6_final.*, and 'make eco' then runs the ECO again from them, since the
# new wires move setup and hold. A clean ECO route is left as it is, and nothing is written.
#   SUTTON_FUNC_SDC  the functional constraints
source $::env(SCRIPTS_DIR)/load.tcl

set rerouted $::env(RESULTS_DIR)/rerouted
file delete -force $rerouted
set eco_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {![file exists $eco_report]} {
  error "eco_reroute: no $eco_report from the ECO's detailed route"
}
proc count_markers {path} {
  set stream [open $path]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}
set markers [count_markers $eco_report]
if {$markers == 0} {
  puts "eco_reroute: the ECO's detailed route left no marker, so its routing stays"
  exit
}
puts "eco_reroute: the ECO's detailed route left $markers markers, so the block is routed again"
# The ECO's report is kept, since the ECO that follows writes its own.
file copy -force $eco_report $::env(REPORTS_DIR)/eco_route_drc_before_reroute.rpt

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]

remove_fillers
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_reroute: wires of $cleared signal nets removed"
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 30 -verbose

# Any marker left stops the stage: nothing is written.
set reroute_report $::env(REPORTS_DIR)/eco_reroute_drc.rpt
file delete -force $reroute_report
detailed_route -output_drc $reroute_report -verbose 1
set left [count_markers $reroute_report]
if {$left > 0} {
  error "eco_reroute: the whole-block route left $left markers (see $reroute_report)"
}
puts "eco_reroute: detailed route clean"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
file mkdir $rerouted
write_db $rerouted/6_final.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $rerouted/6_final.sdc

# EXTRACTION for the ECO that follows. The database is written first, because the extraction
# drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $rerouted/6_final.spef
