# Run by 'make GRADE=b0 eco' in the flow's environment (ORFS 'run', FLOW_VARIANT eco_b0).
#   SUTTON_START_RESULTS  release 1.0's final results (6_final.odb, .spef, .sdc)
#   SUTTON_PATCH          the patch that flow/b0/eco_cones.py wrote
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start $::env(SUTTON_START_RESULTS)
read_db $start/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS AND CONSTRAINTS
# As in the released ECO stage: the SDC measures port budgets from the propagated clock, so
# the parasitics are read before it and again once it has set the port loads.
proc read_parasitics {start} {
  foreach corner {slow fast} {
    read_spef -corner $corner $start/6_final.spef
  }
}
read_parasitics $start
set ::clock_tree_built 1
source $::env(SUTTON_FUNC_SDC)
set_propagated_clock [all_clocks]
read_parasitics $start

source $::env(PROJECT_DIR)/flow/b0/report_worst.tcl
report_worst start

# START STATE
set start_location [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_location [$inst getName] [$inst getLocation]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# PATCH
# Registers, clock gates and macros are never swept.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "CORE" || [$master findMTerm CLK] ne "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

source $::env(SUTTON_PATCH)

# The start's fan-in cones of the changed data pins, for the report
set cone [dict create]
set stack {}
foreach entry $patch_registers {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_b0: register $name is not in the start database"
  }
  lappend stack [[$inst findITerm $pin] getNet]
}
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set driver [driver_of $net]
  if {$driver eq "NULL" || [is_register $driver] || [dict exists $cone [$driver getName]]} {
    continue
  }
  dict set cone [$driver getName] 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
}
puts "eco_b0: [dict size $cone] start cells in the fan-in cones of [llength $patch_registers] changed data pins"

# New cells
set new_cells {}
set touched_nets [dict create]
foreach entry $patch_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_b0: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
    dict set touched_nets $net_name 1
  }
  lappend new_cells $inst
}

set old_data_nets {}
foreach entry $patch_registers {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_data_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  dict set touched_nets $net_name 1
}

# Cells left without loads are swept back from the old data nets. Nets that fed them and still
# have loads elsewhere form the boundary that the new cells join.
set removed [dict create]
set boundary [dict create]
set stack $old_data_nets
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[has_loads $net]} {
    dict set boundary [$net getName] 1
    continue
  }
  set driver [driver_of $net]
  set used 0
  set inputs {}
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set used 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
  }
  if {$driver ne "NULL" && !$used && ![is_register $driver]} {
    if {![dict exists $cone [$driver getName]]} {
      error "eco_b0: [$driver getName] is outside the changed cones"
    }
    dict set removed [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    foreach input $inputs {
      dict set touched_nets [$input getName] 1
      lappend stack $input
    }
  }
  dict set touched_nets [$net getName] 1
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach name [dict keys $boundary] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![has_loads $net]} {
    dict unset boundary $name
  }
}

# Each new cell starts at the mean place of its drivers and loads, so that legalization puts it
# in the free sites nearest its fan-in and fan-out. Passes carry places along chains of new cells.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set linked [expr {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]}]
        if {$neighbour ne $inst && $linked && [$neighbour getPlacementStatus] ne "NONE"} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco_b0: [$inst getName] has no placed neighbour"
  }
}

puts "eco_b0: boundary of [dict size $boundary] nets that the new cells share with unchanged logic"
foreach name [lsort [dict keys $boundary]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set source [expr {$driver eq "NULL" ? "port" : "[$driver getName] [[$driver getMaster] getName]"}]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  puts "eco_b0: boundary $name from $source, $loads loads"
}
puts [format "eco_b0: patch removes %d cells, adds %d cells, changes %d nets, reconnects %d data pins" \
  [dict size $removed] [llength $new_cells] [dict size $touched_nets] [llength $patch_registers]]
set report [open $::env(REPORTS_DIR)/eco_b0_patch.rpt w]
foreach name [lsort [dict keys $removed]] {
  puts $report "removed $name [dict get $removed $name]"
}
foreach inst $new_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $boundary]] {
  puts $report "boundary $name"
}
close $report
report_worst patched

# REPAIR
# Release 1.0's margins: 20% of slew, no setup margin and 6 ps of hold. The start timing is the
# released one, so repair finds only what the patch changed; any start cell that it resizes or
# adds to is reported.
repair_design -slew_margin 20 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 6 -verbose
report_worst repaired

set eco_cells [dict create]
foreach inst $new_cells {
  dict set eco_cells [$inst getName] 1
}
set repair_outside 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_master $name]} {
    if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
      set where [expr {[dict exists $cone $name] ? "in a changed cone" : "outside the changed cones"}]
      puts "eco_b0: repair resized $name [dict get $start_master $name] -> [[$inst getMaster] getName], $where"
      if {![dict exists $cone $name]} {
        incr repair_outside
      }
    }
  } elseif {![dict exists $eco_cells $name]} {
    set on_patch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $touched_nets [$net getName]]} {
        set on_patch 1
      }
    }
    puts "eco_b0: repair added $name [[$inst getMaster] getName][expr {$on_patch ? "" : ", outside the changed cones"}]"
    if {!$on_patch} {
      incr repair_outside
    }
    dict set eco_cells $name 1
  }
}
puts "eco_b0: repair changed $repair_outside start cells or nets outside the changed cones"

# LEGALIZATION
# Only the new cells move, each to the free sites nearest where it was put, with two sites of room
# on each side so that its pins and its neighbours' stay reachable.
set padded {}
foreach name [dict keys $eco_cells] {
  lappend padded [sta::find_instance [string map {\\ {}} $name]]
}
set_placement_padding -instances $padded -left 2 -right 2
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# SPARE CELLS
source $::env(SUTTON_SPARES_TCL)
add_spare_groups

# ROUTING OF THE CHANGES
# Every net on a new or moved cell, and every net whose pins the patch changed, is routed again.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_location $name]} {
    if {[dict get $start_location $name] eq [$inst getLocation]} {
      continue
    }
    incr moved
    puts "eco_b0: start cell $name moved"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco_b0: $moved start cells moved, $rerouted nets to route"
global_route -end_incremental
set listing [open $::env(RESULTS_DIR)/eco_b0_cells.txt w]
foreach name [lsort [dict keys $eco_cells]] {
  puts $listing $name
}
close $listing
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
