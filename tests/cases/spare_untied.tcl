# A spare NAND2 of the first group with one input off its tie, which the spare inventory must reject.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set inst [$block findInst spare_g1_nand2_0]
set iterm [$inst findITerm A]
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
write_db $::env(ODB_FILE)
