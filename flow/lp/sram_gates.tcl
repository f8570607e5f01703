# The read and write clock gates of one SRAM macro, found by their wrapper's instance names.
proc lp_sram_gates {macro} {
  set prefix [string range [$macro getName] 0 end-[string length u_macro]]
  set gates {}
  foreach kind {u_read_gate u_write_gate} {
    set found ""
    foreach separator {/ .} {
      set inst [[ord::get_db_block] findInst "${prefix}${kind}${separator}u_icg"]
      if {$inst ne "NULL"} {
        set found $inst
      }
    }
    if {$found eq ""} {
      utl::error FLW 952 "No clock gate ${prefix}${kind} for [$macro getName]."
    }
    lappend gates $found
  }
  return $gates
}
