proc report_worst {label} {
  foreach {scene side name} {slow max setup fast min hold} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    puts [format "eco_b0 %s: %s at %s %.1f ps" $label $name $scene [sta::time_sta_ui $worst]]
  }
  puts [format "eco_b0 %s: %d pins over their slew limit, %d over their capacitance limit" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
