# Run by 'make GRADE=b1 eco' in the flow's environment (ORFS 'run', FLOW_VARIANT eco_b1).
#   SUTTON_START_RESULTS  B0's final results (6_final.odb, .spef, .sdc)
#   SUTTON_EDITS          the spare connections that flow/b1/eco_map.py wrote
#   SUTTON_DUMP_TCL       flow/b0/netlist_dump.tcl
#   SUTTON_PROOF          the proof's command, given the patched netlist as its last argument
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start $::env(SUTTON_START_RESULTS)
read_db $start/6_final.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS AND CONSTRAINTS
# As in B0's stage: the SDC measures port budgets from the propagated clock, so the parasitics
# are read before it and again once it has set the port loads.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
read_parasitics $start/6_final.spef
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $start/6_final.spef

proc report_worst {label} {
  foreach {scene side name} {slow max setup fast min hold} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    puts [format "eco_b1 %s: %s at %s %.1f ps" $label $name $scene [sta::time_sta_ui $worst]]
  }
  puts [format "eco_b1 %s: %d pins over their slew limit, %d over their capacitance limit" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc report_pins {label} {
  foreach entry $::patch_registers {
    lassign $entry name pin
    set sta_pin [get_pins [string map {\\ {}} $name]/$pin]
    puts [format "eco_b1 %s: %-44s worst setup %7.1f ps, worst hold %6.1f ps" $label \
      [get_full_name $sta_pin] [get_property $sta_pin slack_max] [get_property $sta_pin slack_min]]
  }
  if {$::bypass_port ne ""} {
    set port [get_ports $::bypass_port]
    puts [format "eco_b1 %s: port %s worst setup %.1f ps, worst hold %.1f ps" $label $::bypass_port \
      [get_property $port slack_max] [get_property $port slack_min]]
  }
}

source $::env(SUTTON_EDITS)
# eco_bypass is empty when the patch has no BYPASS line.
set bypass_buffer ""
set bypass_port ""
set bypass_tie ""
lassign $eco_bypass bypass_buffer bypass_port bypass_tie
report_worst start
report_pins start

# START STATE
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# PATCH
# B0 made every spare and tie net dont_touch. The flag is cleared on each spare taken and on
# each net whose pins change, and set again on the tie nets, which stay with the spares.
set touched [dict create]
set tie_nets [dict create]

proc reconnect {iterm net_name} {
  set block [ord::get_db_block]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set ::tie_nets [$old getName] 1
    }
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::tie_nets $net_name 1
  }
  $iterm connect $net
  dict set ::touched $net_name 1
}

foreach gate $eco_gates {
  lassign $gate name spare pins
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "eco_b1: no spare $spare for $name"
  }
  $inst setDoNotTouch 0
  foreach entry $pins {
    lassign $entry pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_b1: $spare has no pin $pin"
    }
    reconnect $iterm $net_name
  }
}
foreach entry [concat $patch_registers $eco_loads] {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_b1: no cell $name"
  }
  reconnect [$inst findITerm $pin] $net_name
}

# HOLD BUFFER BYPASS
# The port net goes straight to the buffer's loads, and the buffer, input tied low, becomes a
# spare. Its old output net is removed with its wires.
if {$bypass_buffer ne ""} {
  set buffer [$block findInst $bypass_buffer]
  set port_net [[$block findBTerm $bypass_port] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm [$port_net getName]
    }
  }
  reconnect [$buffer findITerm A] $bypass_tie
  [$buffer findITerm Y] disconnect
  dict unset touched [$output_net getName]
  if {[$output_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$output_net getWire]
  }
  odb::dbNet_destroy $output_net
  $buffer setDoNotTouch 1
}
foreach name [dict keys $tie_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "eco_b1: [llength $eco_gates] spares taken, [llength $patch_registers] data pins and\
  [llength $eco_loads] other loads moved, [expr {$bypass_buffer eq "" ? "no hold buffer" : $bypass_buffer}]\
  bypassed, [dict size $touched] nets changed, [dict size $tie_nets] tie nets among them"

# PROOF
# The patched netlist's next state must equal B1's synthesis before anything is routed.
set patched_db $::env(RESULTS_DIR)/5_5_patched.odb
write_db $patched_db
set ::env(DB) $patched_db
set ::env(OUT) $::env(RESULTS_DIR)/5_5_patched.txt
exec openroad -no_init -exit $::env(SUTTON_DUMP_TCL) > /dev/null 2>@ stderr
if {[catch {exec {*}$::env(SUTTON_PROOF) $::env(OUT) >@ stdout 2>@ stderr} message]} {
  error "eco_b1: the proof failed, so nothing is routed: $message"
}

# No cell may have moved, changed or appeared.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne
      [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "eco_b1: cell $name differs from the start"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco_b1: $changed_cells cells differ from the start"
}

# ROUTING OF THE CHANGES
# Every net whose pins changed loses its wires and is routed again. Fillers stay in place.
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_b1: [dict size $touched] nets to route"
set listing [open $::env(RESULTS_DIR)/eco_b1_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/eco_b1_route_drc.rpt
for {set round 0} {1} {incr round} {
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  set violating {}
  if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violating [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
  }
  if {[llength $violating] == 0} {
    puts "eco_b1: detailed route clean after [expr {$round + 1}] passes"
    break
  }
  if {$round >= 2} {
    error "eco_b1: detailed route left violations on [llength $violating] nets: [lrange $violating 0 9]"
  }
  foreach entry $violating {
    set net [$block findNet [string range $entry 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {5_route.sdc 6_1_fill.sdc 6_final.sdc} {
  file copy -force $start/6_final.sdc $::env(RESULTS_DIR)/$name
}

# EXTRACTION CHECK
# OpenRCX on the result, as the final report runs it. Repair may not size or add a cell, so a
# slew or capacitance miss, or a hold miss at the bypassed port, stops the stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set check_spef $::env(RESULTS_DIR)/eco_check.spef
write_spef $check_spef
read_parasitics $check_spef
file delete $check_spef
report_worst extracted
report_pins extracted
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  error "eco_b1: slew or capacitance misses after extraction"
}
if {$bypass_port ne "" && [get_property [get_ports $bypass_port] slack_min] < 0} {
  error "eco_b1: $bypass_port misses hold at FF without its buffer"
}
