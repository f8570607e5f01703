set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

# ROWS NEAR THE CENTRE
# The gates are fixed beside the clock root before placement, so their subtrees start there.
# Rows are taken nearest first, alternately above and below the centre.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x} {
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

# Eight gates to a row, centred; a gate that would overlap a tap cell moves right.
set per_row 8
set index 0
foreach entry $rows {
  if {$index >= [llength $gates]} {
    break
  }
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_gates [lrange $gates $index [expr {$index + $per_row - 1}]]
  set total 0
  foreach inst $row_gates {
    incr total [[$inst getMaster] getWidth]
  }
  set x [expr {($centre_x - $total / 2 - [$box xMin]) / $site * $site + [$box xMin]}]
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match "TAPCELL*" [[$inst getMaster] getName]] && [[$inst getBBox] yMin] == [$box yMin]} {
      lappend taps [$inst getBBox]
    }
  }
  foreach inst $row_gates {
    set gate_width [[$inst getMaster] getWidth]
    foreach tap $taps {
      if {$x < [$tap xMax] && $x + $gate_width > [$tap xMin]} {
        set x [$tap xMax]
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $gate_width}]
  }
  incr index [llength $row_gates]
}
puts "clock gates fixed at the core centre: [llength $gates]"
