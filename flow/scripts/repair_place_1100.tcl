# SPEED GRADE 1100: PLACEMENT REPAIR
# The release's placement repair (repair_place.tcl), run to the setup margin that
# SUTTON_PLACE_SETUP_MARGIN gives in ps, and back to the flow's margin afterwards.
# ORFS erases the variables of other stages, so the flow's margin may be unset here.
set sutton_flow_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : ""}]
set ::env(SETUP_SLACK_MARGIN) $::env(SUTTON_PLACE_SETUP_MARGIN)
source [file join [file dirname [info script]] repair_place.tcl]
if {$sutton_flow_margin eq ""} {
  unset ::env(SETUP_SLACK_MARGIN)
} else {
  set ::env(SETUP_SLACK_MARGIN) $sutton_flow_margin
}
