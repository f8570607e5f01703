# Delays the read clock of the bank 2 SRAM by ten buffers in series, which the clock report
# must reject for skew and insertion delay.
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "build/flow/results/asap7/sutton_rlx/eco/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {2\D*u_sram} [$inst getName]]} {
    set sram $inst
  }
}
set clock_pin [$sram findITerm rclk]
set net [$clock_pin getNet]
lassign [$sram getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 10} {incr stage} {
  set cell [odb::dbInst_create $block $buffer "late_sram_clock_$stage"]
  $cell setLocation [expr {$x - 2000}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "late_sram_clock_net_$stage"]
  [$cell findITerm Y] connect $net
  foreach supply {VDD VSS} {
    [$cell findITerm $supply] connect [$block findNet $supply]
  }
}
$clock_pin connect $net
write_db $odb_file
