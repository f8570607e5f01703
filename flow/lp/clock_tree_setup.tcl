# CLOCK WIRE ESTIMATE
# As in the release: the tree is routed on M5 and above.
set_wire_rc -clock -layer M5

# SRAM CLOCK GATES
# Each SRAM's clock pins stay on their own gates, which are SLVT: an ICG into a macro pin takes
# about 60 ps at SS in LVT, twice a leaf buffer, and the north banks' gates sit 75 um from
# their subtree's root. The gates' clock pins are taken off their
# bank's gated clock while the tree is built, and hung on its subtree afterwards
# (clock_tree_repair.tcl), so that no tree is built behind them and the release's post-tree
# hook finds no SRAM pins of its own to hang.
source $::env(PROJECT_DIR)/flow/lp/sram_gates.tcl
set ::sram_clock_pins {}
set ::sram_gate_pins {}
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach gate [lp_sram_gates $inst] {
    set gate_name [$gate getName]
    set iterm [$gate findITerm CLK]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 955 "$gate_name has no clock."
    }
    lappend ::sram_gate_pins [list $gate_name [$net getName]]
    $iterm disconnect
    $gate swapMaster $sram_gate_master
  }
}
puts "SRAM clock gates held off the tree: [llength $::sram_gate_pins]"
