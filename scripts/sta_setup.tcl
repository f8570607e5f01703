# The kit's NLDM Liberty of one corner (SS, TT or FF) in the L, R and SL flavours, and the
# SRAM view that the technology set-up writes
proc read_kit_libs {corner} {
  set lib_dir [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7 lib NLDM]
  set sram_lib [expr {[info exists ::env(SRAM_LIB)] ? $::env(SRAM_LIB) : "build/flow/tech/fakeregfile_128x64.lib"}]
  set files {}
  foreach flavour {L R SL} {
    foreach group {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz SIMPLE_%sVT_%s_nldm_211120.lib.gz SEQ_%sVT_%s_nldm_220123.lib} {
      lappend files [file join $lib_dir asap7sc7p5t_[format $group $flavour $corner]]
    }
  }
  lappend files $sram_lib
  foreach file $files {
    if {![file readable $file]} {
      error "cannot read Liberty $file"
    }
    read_liberty $file
  }
}

# A built tree drives the clk port's net through buffers. The SDC then measures port budgets
# from the propagated clock, so this must be known before read_sdc.
proc clock_tree_built {} {
  set port [[ord::get_db_block] findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$port getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The database, its parasitics and the SDC, in this order: the SDC measures port budgets from
# the clock arrivals, so parasitics come first, and are read again because the SDC's set_load
# is timed wrongly until then. With extracted_spef, OpenRCX extracts the routed database into
# that file first. Returns how the parasitics and clocks were taken.
proc read_design {odb_file sdc_file spef_file {layer_rc ""} {extracted_spef ""}} {
  foreach file [concat $odb_file $sdc_file $spef_file $layer_rc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  read_db $odb_file
  set ::clock_tree_built [clock_tree_built]
  source [file join $flow_home platforms asap7 setRC.tcl]
  if {$layer_rc ne ""} {
    source $layer_rc
  }
  if {$spef_file eq "" && $extracted_spef ne ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $flow_home platforms asap7 rcx_patterns.rules]
    write_spef $extracted_spef
    set spef_file $extracted_spef
  }
  foreach pass {before after} {
    if {$spef_file ne ""} {
      read_spef $spef_file
      set parasitics "extracted ($spef_file)"
    } else {
      estimate_parasitics -placement
      set parasitics "estimated from placement"
    }
    if {$pass eq "before"} {
      read_sdc $sdc_file
    }
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
    append parasitics ", propagated clocks"
  } else {
    append parasitics ", ideal clocks"
  }
  return $parasitics
}
