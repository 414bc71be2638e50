source flow/common/platform.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)

# One mode at one corner a session. The mode's constraints replace the functional ones.
set ::clock_tree_built 1
read_db $build/7_eco.odb
read_sdc constraints/zvc_slice_$mode.sdc
source flow/common/rc.tcl
set_propagated_clock [all_clocks]
read_spef $build/final.spef
write_timing_model -library_name zvc_slice_${mode}_$corner $build/handoff/zvc_slice_${mode}_$corner.lib
