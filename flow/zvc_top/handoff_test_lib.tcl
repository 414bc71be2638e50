source flow/common/platform.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)

# One mode at one corner a session, with the slices' view of the same mode and corner. The mode's
# constraints replace the functional ones.
read_liberty $::env(SLICE_DIR)/handoff/zvc_slice_${mode}_$corner.lib
set ::clock_tree_built 1
read_db $build/7_eco.odb
read_sdc constraints/zvc_top_$mode.sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name zvc_top_${mode}_$corner $build/handoff/zvc_top_${mode}_$corner.lib
