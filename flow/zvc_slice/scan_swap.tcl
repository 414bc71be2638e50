source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)
load_stage $build/2_floorplan.odb

swap_scan_flops $scan_enable

write_db $build/2_scan.odb
