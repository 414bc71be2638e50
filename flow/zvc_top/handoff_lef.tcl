source flow/common/platform.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)
read_liberty $::env(SLICE_DIR)/handoff/zvc_slice_slow.lib
load_stage $build/7_eco.odb

write_abstract_lef -bloat_occupied_layers $build/handoff/zvc_top.lef
