source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scenes.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

define_corner_scenes

source flow/common/eco.tcl
