set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ENABLE PINS
# Global placement leaves its own repair buffers on scan_en. They are taken out, so that
# every enable pin hangs on the port net before the tree is built.
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set old_nets {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master]} {
      lappend old_buffers $inst
      set output [[$inst findITerm Y] getNet]
      lappend old_nets $output
      lappend pending $output
    } elseif {[string match "INV*" $master]} {
      utl::error FLW 931 "scan_en passes through inverter [$inst getName]."
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
puts "scan_en: [llength $sinks] enable pins, [llength $old_buffers] placement buffers removed"

# GROUPING
# Pins are split by median into 2^n groups of equal size, cutting the longer side of each
# box in turn, so every pin sits under the same number of buffers.
proc bisect {items levels} {
  if {$levels == 0 || [llength $items] < 2} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
    [bisect [lrange $sorted $half end] [expr {$levels - 1}]]]
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each buffer goes to the centre of what it drives; detailed placement legalizes it.
proc add_buffer {block master name loads} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    [lindex $load 2] connect $net
  }
  lassign [centre $loads] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::scan_enable_nets $net
  lassign [centre $loads] x y
  return [list $x $y [$inst findITerm A]]
}

# TREE
# 512 leaf buffers of about 21 pins, then three levels of eight, from the core centre.
# A buffer at the south pin drives the trunk up to the root.
set ::scan_enable_nets [list $port_net]
set leaf_levels 9
set branch_fanout 8
set masters [list \
  [$db findMaster BUFx16f_ASAP7_75t_L] \
  [$db findMaster BUFx12f_ASAP7_75t_L] \
  [$db findMaster BUFx6f_ASAP7_75t_L] \
  [$db findMaster BUFx4f_ASAP7_75t_L]]

set loads {}
foreach iterm $sinks {
  $iterm disconnect
  lappend loads [list {*}[pin_location $iterm] $iterm]
}
set level 3
set levels $leaf_levels
while {$level >= 0} {
  set drivers {}
  set index 0
  foreach group [bisect $loads $levels] {
    lappend drivers [add_buffer $block [lindex $masters $level] "scan_en_tree_${level}_$index" $group]
    incr index
  }
  puts "scan_en tree level $level: [llength $drivers] buffers"
  set loads $drivers
  set levels [expr {max(0, round(log([llength $loads]) / log(2)) - round(log($branch_fanout) / log(2)))}]
  incr level -1
}
if {[llength $loads] != 1} {
  utl::error FLW 932 "scan_en tree ended with [llength $loads] roots."
}

# TRUNK
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set master [lindex $masters 0]
set trunk [odb::dbInst_create $block $master scan_en_trunk]
[$trunk findITerm A] connect $port_net
set trunk_net [odb::dbNet_create $block scan_en_trunk_out]
[$trunk findITerm Y] connect $trunk_net
[lindex [lindex $loads 0] 2] connect $trunk_net
$trunk setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}] [[$block getCoreArea] yMin]
$trunk setPlacementStatus PLACED
lappend ::scan_enable_nets $trunk_net

# Repair keeps off these nets, so it can resize the tree's buffers but not rebuild it.
foreach net $::scan_enable_nets {
  $net setDoNotTouch 1
}
puts "scan_en tree: [expr {[llength $::scan_enable_nets] - 1}] buffers, nets held from repair"
