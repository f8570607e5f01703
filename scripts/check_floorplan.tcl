set placed_db $::env(PLACED_DB)
set floorplan_db [file join [file dirname $placed_db] 2_floorplan.odb]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set tech_file [expr {[info exists ::env(TECH_MK)] ? $::env(TECH_MK) : "build/flow/tech/tech.mk"}]
set failures 0

proc judge {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc setting {file name} {
  set text [read [set handle [open $file]]]
  close $handle
  if {![regexp -line "^(?:export +)?$name *\\??:?= *(.*)$" $text -> value]} {
    error "$name is not set in $file"
  }
  return [string trim $value]
}

# TARGETS
# The core was sized at RTL freeze for 47% utilization. The pending buffer lost an entry after
# the freeze (design review row B1), and the core stayed as it was.
set frozen_core {157.464 155.52}
set max_utilization 48.0
set max_aspect 1.2
set channel_range {20.0 30.0}
set halo_x [setting $config_file MACRO_ROWS_HALO_X]
set halo_y [setting $config_file MACRO_ROWS_HALO_Y]
set orientations {0 MY 1 R0 2 MY 3 R0 4 MY 5 R0 6 MY 7 R0}
set sides {
  upd_* left front_* right round_* top reg_* top rst_n top clk top scan_* bottom
}
set track_step 0.048
set site_step 0.054
set chains 16

# UTILIZATION AT FLOORPLAN
# The floorplan is read into a database of its own, beside the placed one.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
judge [expr {$utilization <= $max_utilization}] utilization \
  [format "%.2f%% of the core at floorplan (at most %.0f%%)" $utilization $max_utilization]
set core_size [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
judge [expr {abs([lindex $core_size 0] - [lindex $frozen_core 0]) < 0.001
             && abs([lindex $core_size 1] - [lindex $frozen_core 1]) < 0.001}] core \
  [format "%.3f x %.3f um (frozen %.3f x %.3f)" {*}$core_size {*}$frozen_core]

# PLACED DATABASE
read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
judge [expr {$aspect <= $max_aspect}] aspect [format "core %.2f x %.2f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

# SRAMS
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {[string match "*u_bank*u_sram*" $name] && [regexp {(\d+)\D*u_sram} $name -> bank]} {
      dict set banks [scan $bank %d] $inst
    } else {
      judge 0 macros "$name is not a bank SRAM"
    }
  }
}
judge [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}}] macros "banks [lsort -integer [dict keys $banks]]"

foreach bank [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $bank]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  judge [expr {$orient eq [dict get $orientations $bank]}] "macro orientation" "bank $bank is $orient"
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "macro fixed" "bank $bank is [$inst getPlacementStatus]"
  if {$bank < 4} {
    set flush [expr {[$core yMax] - [$box yMax] < $track_step * $dbu}]
    set edge north
  } else {
    set flush [expr {[$box yMin] - [$core yMin] < $track_step * $dbu && [$box yMin] >= [$core yMin]}]
    set edge south
  }
  judge $flush "macro row" "bank $bank at y [um [$box yMin]] to [um [$box yMax]], flush $edge"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  judge $inside "macro inside" "bank $bank within the core"
  set on_tracks [expr {[$box yMin] % round($track_step * $dbu) == 0 && ([$box xMin] - [$core xMin]) % round($site_step * $dbu) == 0}]
  judge $on_tracks "macro grid" "bank $bank origin ([um [$box xMin]], [um [$box yMin]]) on the M4 tracks and sites"
}

# Rows are centred, and each pair faces a channel of 20 to 30 um.
foreach {left right} {0 1 2 3 4 5 6 7} {
  if {![dict exists $banks $left] || ![dict exists $banks $right]} {
    continue
  }
  set channel [um [expr {[[[dict get $banks $right] getBBox] xMin] - [[[dict get $banks $left] getBBox] xMax]}]]
  judge [expr {$channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] channel \
    [format "banks %d and %d, %.2f um" $left $right $channel]
}
foreach {first last} {0 3 4 7} {
  if {![dict exists $banks $first] || ![dict exists $banks $last]} {
    continue
  }
  set row_centre [expr {([[[dict get $banks $first] getBBox] xMin] + [[[dict get $banks $last] getBBox] xMax]) / 2.0}]
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
  judge [expr {abs($row_centre - $core_centre) <= $site_step * $dbu}] "row centred" \
    [format "banks %d to %d, %.3f um off centre" $first $last [um [expr {$row_centre - $core_centre}]]]
}

# KEEP-OUTS
# No row, and no standard cell, may enter an SRAM's halo.
set intrusions 0
foreach inst [dict values $banks] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
  set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      incr intrusions
    }
  }
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cbox [$cell getBBox]
    if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
      incr intrusions
    }
  }
}
judge [expr {$intrusions == 0}] keep-outs "$intrusions rows or cells inside the $halo_x x $halo_y um SRAM halos"

# PINS
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      incr pins
      set layer [[$shape getTechLayer] getName]
      set found [expr {
        [$shape xMin] <= [$die xMin] ? "left" :
        [$shape xMax] >= [$die xMax] ? "right" :
        [$shape yMax] >= [$die yMax] ? "top" :
        [$shape yMin] <= [$die yMin] ? "bottom" : "inside"}]
      if {$found ne $side || ![regexp {^M[1-7]$} $layer]} {
        lappend misplaced "$name ($found, $layer)"
      }
      if {$name eq "clk"} {
        set offset [um [expr {([$shape xMin] + [$shape xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
        judge [expr {abs($offset) <= 1.0}] "clock pin" [format "clk %.3f um from the centre of the north edge" $offset]
      }
    }
  }
}
judge [expr {[llength $misplaced] == 0 && $pins > 0}] "pin sides" \
  "$pins pin shapes, [llength $misplaced] off their side or above M7 [lrange $misplaced 0 5]"

# ROUTING LAYERS
set max_layer [setting $tech_file TECH_MAX_ROUTING_LAYER]
set min_layer [setting $tech_file TECH_MIN_ROUTING_LAYER]
set flow_max [setting $config_file MAX_ROUTING_LAYER]
judge [expr {$max_layer eq "M7" && $min_layer in {M1 M2} && [string match "*TECH_MAX_ROUTING_LAYER*" $flow_max]}] \
  "routing layers" "signals $min_layer to $max_layer, config MAX_ROUTING_LAYER = $flow_max"
set supply_pins {}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  foreach bterm [expr {$found eq "NULL" ? {} : [$found getBTerms]}] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
}
judge [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M9"}] "supply pins" \
  "[llength $supply_pins] shapes on [lsort -unique $supply_pins]"

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
judge [expr {$unconnected == 0}] "supply connections" "$unconnected supply pins unconnected"

# SCAN
# Every flop is SDFH; chains run from scan_in[i] to scan_out[i] through buffers only.
proc driven_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend sinks {*}[driven_sinks [$out getNet]]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks $bterm
    }
  }
  return $sinks
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match "ICG*" [$master getName]]} {
    continue
  }
  if {[string match "SDFH*" [$master getName]]} {
    incr scan_flops
  } else {
    lappend plain [$inst getName]
  }
}
judge [expr {[llength $plain] == 0 && $scan_flops > 0}] "scan flops" \
  "$scan_flops SDFH, [llength $plain] other flops [lrange $plain 0 5]"

set enabled 0
foreach sink [driven_sinks [[$block findBTerm scan_en] getNet]] {
  if {[string match "*ITerm*" $sink] && [[$sink getMTerm] getName] eq "SE" && [string match "SDFH*" [[[$sink getInst] getMaster] getName]]} {
    incr enabled
  }
}
judge [expr {$enabled == $scan_flops}] "scan enable" "$enabled of $scan_flops SE pins reach scan_en"

set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next "NULL"
    foreach sink [driven_sinks $net] {
      if {[string match "*BTerm*" $sink]} {
        set ended [expr {[$sink getName] eq "scan_out\[$chain\]"}]
      } elseif {[[$sink getMTerm] getName] eq "SI"} {
        set next [[[$sink getInst] findITerm QN] getNet]
        incr length
      }
    }
    if {$ended} {
      break
    }
    set net $next
  }
  judge [expr {$ended && $length > 0}] "scan chain" "chain $chain, $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  incr stitched $length
}
judge [expr {$stitched == $scan_flops}] "scan coverage" "$stitched of $scan_flops flops on the $chains chains"

# LEGAL PLACEMENT
judge [expr {![catch {check_placement} message]}] placement "check_placement [expr {$message eq "" ? "clean" : $message}]"

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
