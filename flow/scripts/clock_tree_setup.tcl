# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above, so its wires are estimated with M5's row of the fitted
# table. The platform's clock value is M4's 51 ohm/um, which would over-buffer the tree.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, clocked well before their registers.
# The SRAM clock pins are taken off their bank's gated clock here and hung on a leaf of the
# register tree once it is built (clock_tree_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 941 "[$inst getName]/$pin has no clock."
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"
