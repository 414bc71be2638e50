source flow/common/platform.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)

# One corner a session, with the slices' view of the same corner.
read_liberty $::env(SLICE_DIR)/handoff/zvc_slice_$corner.lib
set ::clock_tree_built 1
load_stage $build/7_eco.odb
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name zvc_top_$corner $build/handoff/zvc_top_$corner.lib
