# Gives the widest signal net that a buffer drives the kit's smallest buffer as its driver, and
# makes the cell and the net dont-touch, so that no repair of the ECO stage can mend the slew.
# The ECO's extraction check must then stop the stage.
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "build/flow/results/asap7/sutton_rlx/base/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set best {}
set most 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match *clk* [$net getName]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $loads > $most} {
    set most $loads
    set best [list $driver $net]
  }
}
if {$best eq {}} {
  error "no signal net driven by a buffer in $odb_file"
}
lassign $best inst net
puts "fault: [$inst getName] [[$inst getMaster] getName] drives [$net getName] with $most loads"
$inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
$inst setDoNotTouch 1
$net setDoNotTouch 1
write_db $odb_file
