source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)
read_liberty $::env(SLICE_DIR)/zvc_slice_slow.lib
load_stage $build/2_floorplan.odb

swap_scan_flops $scan_enable

write_db $build/2_scan.odb
