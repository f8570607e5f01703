set block [ord::get_db_block]

proc scan_net {iterm block} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name block} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A synchronizer's first stage samples the other clock, so it may not end a chain.
proc samples_other_clock {inst other_flops} {
  set data [[dict get $::scan_sta_cells [$inst getName]] find_pin D]
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[catch {[sta::sta_to_db_inst [$start instance]] getName} owner]} {
      continue
    }
    if {[dict exists $other_flops $owner]} {
      return 1
    }
  }
  return 0
}

# FLOPS BY CLOCK
set domains [dict create]
set ::scan_sta_cells [dict create]
foreach clock {clk reg_clk} {
  set flops [dict create]
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      dict set flops [$inst getName] $inst
      dict set ::scan_sta_cells [$inst getName] $cell
    }
  }
  dict set domains $clock $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set clocked [expr {[dict size [dict get $domains clk]] + [dict size [dict get $domains reg_clk]]}]
if {$clocked != $scan_flops} {
  utl::error FLW 921 "$scan_flops scan flops, but $clocked are clocked by clk or reg_clk alone."
}

# CHAIN ORDER
# A hop from one flop's QN to the next one's SI has no logic, so any clock skew between the two
# needs hold buffers. The clk flops are therefore ordered clock-gate branch by branch: each
# branch's flops snake through bands 10 um high, and the branches follow one another by nearest
# centroid from the south-west corner. The long order is then cut into 15 chains of equal
# length, so only the hops between branches cross subtrees.
proc by_location {flops} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  return $located
}

proc snake {located} {
  set band_height 10000
  set bands [dict create]
  foreach entry $located {
    dict lappend bands [expr {[lindex $entry 1] / $band_height}] $entry
  }
  set order {}
  set rightward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set entries [lsort -integer -index 0 [dict get $bands $band]]
    if {!$rightward} {
      set entries [lreverse $entries]
    }
    foreach entry $entries {
      lappend order [lindex $entry 2]
    }
    set rightward [expr {!$rightward}]
  }
  return $order
}

proc centroid {located} {
  set x 0.0
  set y 0.0
  foreach entry $located {
    set x [expr {$x + [lindex $entry 0]}]
    set y [expr {$y + [lindex $entry 1]}]
  }
  return [list [expr {$x / [llength $located]}] [expr {$y / [llength $located]}]]
}

# Branches by the net on the flops' clock pins: a clock gate's output, or clk itself.
set branches [dict create]
foreach inst [dict values [dict get $domains clk]] {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 922 "[$inst getName] has no clock net."
  }
  dict lappend branches [$clock_net getName] $inst
}
set remaining [dict create]
dict for {name flops} $branches {
  set located [by_location $flops]
  dict set remaining $name [list [centroid $located] $located]
}
set core_order {}
set here [list 0.0 0.0]
while {[dict size $remaining] > 0} {
  set best ""
  set best_distance 0
  dict for {name entry} $remaining {
    lassign [lindex $entry 0] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  lassign [dict get $remaining $best] here located
  lappend core_order {*}[snake $located]
  dict unset remaining $best
}
puts "scan order: [dict size $branches] clock branches on clk"

set chains {}
set core_count [llength $core_order]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {$chain * $core_count / 15}]
  set last [expr {($chain + 1) * $core_count / 15 - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [snake [by_location [dict values [dict get $domains reg_clk]]]]

# STITCH
# Chains 0 to 14 are on clk and chain 15 on reg_clk, so no chain crosses clocks. SDFH has
# only QN, so every chain inverts.
set scan_enable [port_net scan_en $block]
set definition {}
for {set chain 0} {$chain < 16} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain == 15 ? "reg_clk" : "clk"}]
  set other [dict get $domains [expr {$chain == 15 ? "clk" : "reg_clk"}]]
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [samples_other_clock [lindex $order $end] $other]} {
    set order [concat [lrange $order 0 [expr {$end - 2}]] [list [lindex $order $end] [lindex $order [expr {$end - 1}]]] [lrange $order [expr {$end + 1}] end]]
    incr end -1
  }

  set previous [port_net "scan_in\[$chain\]" $block]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_net [$inst findITerm QN] $block]
  }

  # scan_out is tied low in the RTL; the tie goes and the chain's last QN drives the port.
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match "TIE*" [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  puts [format "scan chain %2d on %-7s %5d flops" $chain $clock [llength $order]]
  set names {}
  foreach inst $order {
    lappend names [$inst getName]
  }
  lappend definition [concat $chain [llength $order] 0 $names]
}

# SCAN DEFINITION
# One line a chain: index, flops, inverting cells between flops, then the flops from scan_in.
# The scan shift check holds the routed database to it.
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle [join $definition \n]
close $handle
