# Hangs the bank 2 SRAM's write clock pin on its read gate's output, as the released clock
# scripts would, which the derivative's clock report must reject.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {2\D*u_sram} [$inst getName]]} {
    set sram $inst
  }
}
set write_pin [$sram findITerm wclk]
$write_pin disconnect
$write_pin connect [[$sram findITerm rclk] getNet]
write_db $::env(ODB_FILE)
