read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
foreach term [$block getBTerms] {
  set net [$term getNet]
  puts $out "port [$term getName] [$term getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $out "inst [$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
close $out
