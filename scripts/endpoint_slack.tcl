# openroad -no_init -exit scripts/endpoint_slack.tcl, with ODB_FILE and SLACK_FILE, and
# optionally SPEF_FILE, EXTRACTED_SPEF (OpenRCX writes the routed database's parasitics
# there), LAYER_RC (set_layer_rc lines) and SDC_FILE in the environment. Writes the setup
# slack of every endpoint at SS, in ps, worst first.

if {[catch {
  source [file join [file dirname [info script]] sta_setup.tcl]
  set odb_file $::env(ODB_FILE)
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
  set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
  set layer_rc [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : ""}]
  set extracted_spef [expr {[info exists ::env(EXTRACTED_SPEF)] ? $::env(EXTRACTED_SPEF) : ""}]
  read_kit_libs SS
  set parasitics [read_design $odb_file $sdc_file $spef_file $layer_rc $extracted_spef]

  # ENDPOINTS
  # Register data, scan and enable pins, the SRAMs' inputs, clock-gate enables and outputs.
  set endpoints [concat [all_registers -data_pins] [all_outputs]]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    lappend endpoints {*}[get_pins -of_objects $gate -filter "direction == input && name == ENA"]
  }
  set slacks {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks [list $slack [get_full_name $pin]]
    }
  }
  if {[llength $slacks] == 0} {
    error "no constrained endpoint in $odb_file"
  }
  set slacks [lsort -real -index 0 $slacks]
  set handle [open $::env(SLACK_FILE) w]
  puts $handle "# $odb_file, $parasitics"
  foreach entry $slacks {
    puts $handle [format "%.2f %s" {*}$entry]
  }
  close $handle
  puts [format "%d endpoints, worst %.1f ps, %s" [llength $slacks] [lindex $slacks 0 0] $parasitics]
} message]} {
  puts "MARGIN_TABLE FAIL $message"
  exit 1
}
exit 0
