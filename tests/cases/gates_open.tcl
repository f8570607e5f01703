# Ties every clock gate's enable high, so the idle tile clocks all its flops, which the idle
# power check must reject.
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "build/flow/results/asap7/sutton_rlx/eco/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L] gates_open_tie]
set high [odb::dbNet_create $block gates_open_high]
[$tie findITerm H] connect $high
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    set enable [$inst findITerm ENA]
    $enable disconnect
    $enable connect $high
    lassign [$inst getLocation] x y
  }
}
$tie setLocation $x $y
$tie setPlacementStatus PLACED
write_db $odb_file
