# Damages chain 3 at its fifth flop as scan_fault says: short (the flop is bypassed), long (a
# flop is added ahead of it), inverted (an inverter ahead of it) or broken (its SI left open).
# Sourced on a loaded database, or run alone on ODB_FILE, which it rewrites.
set standalone [expr {[ord::get_db_block] eq "NULL"}]
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "build/flow/results/asap7/sutton_rlx/eco/6_final.odb"}]
if {$standalone} {
  read_db $odb_file
}
set block [ord::get_db_block]

# The flop whose SI a net reaches, through port and repair buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
      return [next_flop [[$inst findITerm Y] getNet]]
    }
  }
  error "no scan flop after [$net getName]"
}

set flop [next_flop [[$block findBTerm {scan_in[3]}] getNet]]
for {set position 1} {$position < 5} {incr position} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
set scan_input [$flop findITerm SI]
set feed [$scan_input getNet]
lassign [$flop getLocation] x y

switch $scan_fault {
  short {
    set following [next_flop [[$flop findITerm QN] getNet]]
    [$following findITerm SI] disconnect
    [$following findITerm SI] connect $feed
  }
  long {
    set extra [odb::dbInst_create $block [$flop getMaster] scan_fault_flop]
    # The scan enable and clock trees are dont_touch, which bars a new connection.
    foreach pin {CLK SE D} {
      set net [[$flop findITerm $pin] getNet]
      $net setDoNotTouch 0
      [$extra findITerm $pin] connect $net
    }
    [$extra findITerm SI] connect $feed
    set added [odb::dbNet_create $block scan_fault_net]
    [$extra findITerm QN] connect $added
    $scan_input disconnect
    $scan_input connect $added
  }
  inverted {
    set extra [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_fault_inverter]
    [$extra findITerm A] connect $feed
    set added [odb::dbNet_create $block scan_fault_net]
    [$extra findITerm Y] connect $added
    $scan_input disconnect
    $scan_input connect $added
  }
  broken {
    $scan_input disconnect
  }
}
if {[info exists extra]} {
  $extra setLocation $x $y
  $extra setPlacementStatus PLACED
}
if {$standalone} {
  write_db $odb_file
}
