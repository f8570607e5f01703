# SPARE CELL GROUPS
# Each group, by role, master, count and the tie on the inputs
# There is no spare flop: a flop added by a metal-only change would be a new clock sink.
set ::spare_cells {
  nand2 NAND2x1 1 high
  nor2  NOR2x1  1 low
  inv   INVx1   2 low
  aoi21 AOI21x1 1 low
  oai21 OAI21x1 1 high
  xor2  XOR2x1  1 low
  ao22  AO22x1  1 low
  buf   BUFx2   1 low
}
set ::spare_ties {low TIELOx1 high TIEHIx1}
set ::spare_flavour _ASAP7_75t_R

# Units that get a finer grid, by instance name
set ::spare_focus {
  regs    {u_regs/*}
  round   {u_round/*}
  ingress {u_ingress*/* g_lane*u_ingress/*}
}

proc spare_master {db name} {
  set master [$db findMaster $name$::spare_flavour]
  if {$master eq "NULL"} {
    error "spares: no master $name$::spare_flavour"
  }
  if {[info exists ::env(DONT_USE_CELLS)]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$master getName]]} {
        error "spares: [$master getName] is on the don't-use list ($pattern)"
      }
    }
  }
  return $master
}

# The point of the standard-cell rows in a box nearest to a given point
proc spare_anchor {rows x0 y0 x1 y1 target_x target_y} {
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1
    set row_y [expr {($row_y0 + $row_y1) / 2.0}]
    if {$row_y < $y0 || $row_y >= $y1} {
      continue
    }
    set left [expr {max($x0, $row_x0)}]
    set right [expr {min($x1, $row_x1)}]
    if {$right <= $left} {
      continue
    }
    set x [expr {min(max($target_x, $left), $right)}]
    set distance [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best [list [expr {round($x)}] $row_y0]
    }
  }
  return $best
}

proc add_spare_groups {{pitch 26.0} {focus_share 0.08}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the design already has spare cells ([$inst getName])"
    }
  }

  # MASTERS
  if {![info exists ::env(DONT_USE_CELLS)]} {
    puts "spares: WARNING DONT_USE_CELLS is not set, so the masters are not checked against it"
  }
  set masters [dict create]
  foreach {role name count tie} $::spare_cells {
    dict set masters $role [spare_master $db $name]
  }
  foreach {tie name} $::spare_ties {
    dict set masters tie$tie [spare_master $db $name]
  }

  # ROWS
  # The rows already stop at the SRAMs' halos, so a group drawn from them never lands there.
  set rows {}
  set row_orient [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set row_orient [$box yMin] [$row getOrient]
  }
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]

  # TILES
  set columns [expr {max(1, round([$core dx] / ($pitch * $dbu)))}]
  set tile_rows [expr {max(1, round([$core dy] / ($pitch * $dbu)))}]
  set tile_width [expr {double([$core dx]) / $columns}]
  set tile_height [expr {double([$core dy]) / $tile_rows}]

  # Cells by half tile, and focus cells by tile
  set design_cells 0
  set half_count [dict create]
  set unit_total [dict create]
  set unit_tile [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "CORE" && ![string match CORE_TIE* $type]} {
      continue
    }
    incr design_cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set half_column [expr {min(2 * $columns - 1, int(($x - [$core xMin]) / ($tile_width / 2)))}]
    set half_row [expr {min(2 * $tile_rows - 1, int(($y - [$core yMin]) / ($tile_height / 2)))}]
    dict incr half_count $half_column,$half_row
    set name [$inst getName]
    foreach {unit patterns} $::spare_focus {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          dict incr unit_total $unit
          dict incr unit_tile "$unit,[expr {$half_column / 2}],[expr {$half_row / 2}]"
          break
        }
      }
    }
  }
  foreach {unit patterns} $::spare_focus {
    if {![dict exists $unit_total $unit]} {
      puts "spares: WARNING no cells of $unit ($patterns)"
    }
  }

  # A tile that holds a share of a focus unit's cells is split in four. The share is 8% so that
  # all four tiles under the round control, whose 143 cells straddle a tile corner, are split.
  set boxes {}
  set fine_tiles 0
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set split 0
      dict for {unit total} $unit_total {
        set key $unit,$column,$tile_row
        if {[dict exists $unit_tile $key] && [dict get $unit_tile $key] >= $focus_share * $total} {
          set split 1
        }
      }
      set halves {}
      foreach {i j} {0 0 1 0 0 1 1 1} {
        lappend halves [expr {2 * $column + $i}],[expr {2 * $tile_row + $j}]
      }
      if {$split} {
        incr fine_tiles
        foreach half $halves {
          lappend boxes [list $half]
        }
      } else {
        lappend boxes $halves
      }
    }
  }

  # Each group sits at the row point nearest its tile's centre. A tile without logic gets none.
  set anchors {}
  foreach halves $boxes {
    set count 0
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach half $halves {
      lassign [split $half ,] half_column half_row
      set x0 [expr {min($x0, [$core xMin] + $half_column * $tile_width / 2)}]
      set y0 [expr {min($y0, [$core yMin] + $half_row * $tile_height / 2)}]
      set x1 [expr {max($x1, [$core xMin] + ($half_column + 1) * $tile_width / 2)}]
      set y1 [expr {max($y1, [$core yMin] + ($half_row + 1) * $tile_height / 2)}]
      if {[dict exists $half_count $half]} {
        incr count [dict get $half_count $half]
      }
    }
    set anchor [spare_anchor $rows $x0 $y0 $x1 $y1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$count > 0 && $anchor ne ""} {
      lappend anchors $anchor
    }
  }

  # GROUPS
  set spares {}
  set spare_nets {}
  set group 0
  foreach anchor $anchors {
    incr group
    set prefix spare_g$group
    set ties [dict create]
    set cells {}
    foreach {tie name} $::spare_ties {
      set inst [odb::dbInst_create $block [dict get $masters tie$tie] ${prefix}_[string tolower [regsub {x[0-9]+$} $name {}]]]
      set net [odb::dbNet_create $block ${prefix}_$tie]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      dict set ties $tie $net
      lappend cells $inst
      lappend spare_nets $net
    }
    foreach {role name count tie} $::spare_cells {
      for {set k 0} {$k < $count} {incr k} {
        set inst [odb::dbInst_create $block [dict get $masters $role] ${prefix}_${role}_$k]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
            $iterm connect [dict get $ties $tie]
          }
        }
        lappend cells $inst
      }
    }

    # Seed the group in three rows around its anchor for the legalizer.
    lassign $anchor anchor_x anchor_y
    set lines [dict create 0 {} 1 {} -1 {}]
    set index 0
    foreach inst $cells {
      dict lappend lines [lindex {0 1 -1} [expr {$index % 3}]] $inst
      incr index
    }
    dict for {offset line} $lines {
      set y [expr {$anchor_y + $offset * $row_height}]
      if {![dict exists $row_orient $y]} {
        set y $anchor_y
      }
      set width 0
      foreach inst $line {
        incr width [[$inst getMaster] getWidth]
      }
      set x [expr {$anchor_x - $width / 2}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      foreach inst $line {
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
      }
    }
    lappend spares {*}$cells
  }

  # LEGALIZATION
  # Two sites of room on each side keep the spares' pins reachable when a later change wires them.
  set_placement_padding -instances [get_cells spare_*] -left 2 -right 2
  set held {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      continue
    }
    lappend held $inst $status
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }

  # Distance of each spare from its group's anchor
  set worst 0.0
  foreach inst $spares {
    regexp {^spare_g([0-9]+)_} [$inst getName] -> number
    lassign [lindex $anchors [expr {$number - 1}]] anchor_x anchor_y
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $anchor_x) + abs([$box yMin] - $anchor_y)) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
  }

  # POWER AND KEEP
  # global_connect skips a dont_touch instance (ODB-0383), so the supplies go on first. A later
  # global_connect warns once for each spare and leaves them connected.
  global_connect
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName] [[$iterm getMTerm] getName] has no supply after global_connect"
      }
    }
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  foreach net $spare_nets {
    $net setDoNotTouch 1
  }

  # COUNT
  set by_master [dict create]
  foreach inst $spares {
    dict incr by_master [[$inst getMaster] getName]
  }
  puts [format "spares: %d groups, %d cells, %.2f%% of %d design cells" \
    $group [llength $spares] [expr {100.0 * [llength $spares] / $design_cells}] $design_cells]
  puts [format "spares: grid of %d x %d tiles at %.2f x %.2f um, %d of them split in four by %s" \
    $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $fine_tiles \
    [join [dict keys $::spare_focus] ", "]]
  dict for {master count} $by_master {
    puts [format "spares:   %-22s %4d" $master $count]
  }
  puts [format "spares: farthest cell %.2f um from its group's anchor" $worst]
  return [llength $spares]
}
