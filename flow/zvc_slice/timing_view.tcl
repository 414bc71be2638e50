source flow/common/platform.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)
if {![info exists view_stage]} {
  set view_stage 3_place
}

# The session holds the Liberty of one corner alone. The constraints give the clock port no driving
# cell, which the model would otherwise add to every arc.
if {$view_stage eq "7_eco"} {
  set view_dir $build/handoff
  set ::clock_tree_built 1
  load_stage $build/7_eco.odb
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
} else {
  set view_dir $build
  load_stage $build/3_place.odb
  estimate_parasitics -placement
}
file mkdir $view_dir
write_timing_model -library_name zvc_slice_$corner $view_dir/zvc_slice_$corner.lib
