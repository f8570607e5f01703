# SPEED GRADE 1100: REPAIR AFTER THE CLOCK TREE
# The release's post-tree hook (clock_tree_repair.tcl), with its setup repair run to the
# margin that SUTTON_CTS_SETUP_MARGIN gives in ps. With SUTTON_LANE_BALANCE = 1, the lane
# gates' branches are then balanced (lane_gate_balance.tcl) and setup and hold repaired again
# to the same margin. The flow's margin is restored at the end.
# ORFS erases the variables of other stages, so the flow's margin may be unset here.
set sutton_flow_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : ""}]
set ::env(SETUP_SLACK_MARGIN) $::env(SUTTON_CTS_SETUP_MARGIN)
source [file join [file dirname [info script]] clock_tree_repair.tcl]
if {$::env(SUTTON_LANE_BALANCE)} {
  source [file join [file dirname [info script]] lane_gate_balance.tcl]
  repair_timing_helper
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_clock_skew -setup -scenes slow -digits 1
}
if {$sutton_flow_margin eq ""} {
  unset ::env(SETUP_SLACK_MARGIN)
} else {
  set ::env(SETUP_SLACK_MARGIN) $sutton_flow_margin
}
