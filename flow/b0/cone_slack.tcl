# openroad -no_init -exit flow/b0/cone_slack.tcl, with ODB_FILE, SPEF_FILE, CORNER (SS or FF),
# PATCH_FILE (the patch, for its register list) and optionally SDC_FILE in the environment.
# Prints the worst setup (SS) or hold (FF) slack of the changed registers' data pins.
if {[catch {
  source scripts/sta_setup.tcl
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
  set corner $::env(CORNER)
  read_kit_libs $corner
  set parasitics [read_design $::env(ODB_FILE) $sdc_file $::env(SPEF_FILE)]
  source $::env(PATCH_FILE)

  set property [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
  set worst {}
  foreach entry $patch_registers {
    lassign $entry name pin
    set sta_pin [get_pins -quiet [string map {\\ {}} $name]/$pin]
    if {$sta_pin eq ""} {
      error "no pin $name/$pin"
    }
    set slack [get_property $sta_pin $property]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $sta_pin]]
    }
  }
  puts [format "CONE_SLACK %s %s worst %.1f ps at %s over %d changed data pins, %s" $corner \
    [expr {$corner eq "FF" ? "hold" : "setup"}] [lindex $worst 0] [lindex $worst 1] \
    [llength $patch_registers] $parasitics]
} message]} {
  puts "CONE_SLACK FAIL $message"
  exit 1
}
