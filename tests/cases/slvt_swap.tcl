# Swaps every third standard cell to its SLVT twin, which the cell report must reject.
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "build/flow/results/asap7/sutton_rlx/eco/6_final.odb"}]
read_db $odb_file
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin] || [string match "TAPCELL*" $name]
      || [$inst isDoNotTouch]} {
    continue
  }
  if {[incr count] % 3 == 0} {
    $inst swapMaster [$db findMaster $twin]
  }
}
write_db $odb_file
