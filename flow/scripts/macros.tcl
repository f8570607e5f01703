set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# BANK MACROS
set banks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![string match "*u_bank*u_sram*" $name] || ![regexp {(\d+)\D*u_sram} $name -> bank]} {
    utl::error FLW 901 "Macro $name is not a bank SRAM."
  }
  dict set banks [scan $bank %d] $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "Expected the SRAMs of banks 0 to 7, found [dict keys $banks]."
}

# ROW GEOMETRY
# Banks 0 to 3 sit on the north core edge and 4 to 7 on the south edge. Each row is centred
# and made of two pairs whose pins face a common channel (MY, channel, R0).
# A channel holds the SRAM-side registers of both banks of a pair and about 230 nets.
# The gap between the pairs faces the SRAMs' backs, which have no pins.
set master [[dict get $banks 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set channel 24.0
set gap 10.8
set span [expr {4 * $width + 2 * $channel + $gap}]
set row_left [expr {($core_left + $core_right - $span) / 2}]
set offsets [list 0 [expr {$width + $channel}] \
  [expr {2 * $width + $channel + $gap}] [expr {3 * $width + 2 * $channel + $gap}]]
set orients {MY R0 MY R0}

# Every SRAM pin sits 0.06 um plus a multiple of 0.144 um above the macro's edge, so an origin
# on a multiple of 0.048 um puts the pins on the M4 tracks. x follows the placement sites.
set site_width 0.054
set track_step 0.048
set north_y [expr {floor(($core_top - $height) / $track_step + 1e-6) * $track_step}]
set south_y [expr {ceil($core_bottom / $track_step - 1e-6) * $track_step}]

# PLACE
foreach bank [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $bank]
  set column [expr {$bank % 4}]
  set x [expr {round(($row_left + [lindex $offsets $column]) / $site_width) * $site_width}]
  set y [expr {$bank < 4 ? $north_y : $south_y}]
  set orient [lindex $orients $column]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "bank %d  %-40s %6.3f %7.3f %s" $bank [$inst getName] $x $y $orient]
}
