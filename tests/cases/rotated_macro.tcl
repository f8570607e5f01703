# Rotates the SRAM of bank 5 in the placed database, which the floorplan check must reject.
set placed build/flow/results/asap7/sutton_rlx/base/3_place.odb
read_db $placed
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {5\D*u_sram} [$inst getName]]} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}
write_db $placed
