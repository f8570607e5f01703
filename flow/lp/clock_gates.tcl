source $::env(PROJECT_DIR)/flow/scripts/clock_gates.tcl
source $::env(PROJECT_DIR)/flow/lp/sram_gates.tcl

# SRAM CLOCK GATES
# The released script fixes every gate at the core centre. Each SRAM's read and write gates
# are moved from there to the row of its clock pins, on the channel side, outside the halo.
set block [ord::get_db_block]

proc overlaps {block row x width} {
  set box [$row getBBox]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
        && [$other xMin] < $x + $width && [$other xMax] > $x} {
      return $other
    }
  }
  return ""
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [[$macro findITerm rclk] getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set west [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])}]

  # The row segment that holds the pins' height, nearest the macro on the pin side
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
      continue
    }
    if {$west && [$box xMax] <= [$macro_box xMin]} {
      set gap [expr {[$macro_box xMin] - [$box xMax]}]
    } elseif {!$west && [$box xMin] >= [$macro_box xMax]} {
      set gap [expr {[$box xMin] - [$macro_box xMax]}]
    } else {
      continue
    }
    if {$best eq "" || $gap < $best_gap} {
      set best $row
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 951 "No row beside the clock pins of [$macro getName]."
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]

  foreach gate [lreverse [lp_sram_gates $macro]] {
    set gate_name [$gate getName]
    $gate setPlacementStatus NONE
    set width [[$gate getMaster] getWidth]
    set x [expr {$west ? [$box xMax] - $width : [$box xMin]}]
    while {[set other [overlaps $block $best $x $width]] ne ""} {
      if {$west} {
        set x [expr {[$box xMin] + ([$other xMin] - $width - [$box xMin]) / $site * $site}]
      } else {
        set x [expr {[$box xMin] + ([$other xMax] - [$box xMin] + $site - 1) / $site * $site}]
      }
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        utl::error FLW 953 "No free site for $gate_name in its row."
      }
    }
    $gate setOrient [$best getOrient]
    $gate setLocation $x [$box yMin]
    $gate setPlacementStatus FIRM
    puts [format "%s fixed at %.3f %.3f" $gate_name [expr {$x / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    incr moved
  }
}
if {$moved != 16} {
  utl::error FLW 954 "Expected 16 SRAM clock gates, moved $moved."
}
