# One session writes one view. With several corners loaded, write_timing_model gives every
# view the slow corner's clock-to-output, which would hide hold misses at the top.
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)

read_db $results/6_final.odb

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/sutton_rlx.lef
  exit
}

# TIMING SESSION
# The SPEF is read again after the constraints, because a load set after it is timed wrongly
# until then.
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $results/6_final.spef
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $results/6_final.spef

switch $view {
  liberty {
    set corner $::env(VIEW_CORNER)
    write_timing_model -library_name sutton_rlx_$corner -cell_name sutton_rlx $views/sutton_rlx_$corner.lib
  }
  sdc {
    write_sdc -no_timestamp $views/sutton_rlx_$::env(VIEW_MODE).sdc
  }
  default {
    error "unknown view $view"
  }
}
