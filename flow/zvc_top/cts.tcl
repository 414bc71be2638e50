source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scenes.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# The slices' views from their final database carry their clock insertion delay, which the tree
# builder balances against the top's own registers.
set slice_views $::env(SLICE_DIR)/handoff
read_liberty $slice_views/zvc_slice_slow.lib
define_corner_scenes [list $slice_views/zvc_slice_fast.lib]

set sram_master $bank_master
source flow/common/cts.tcl
check_constrained $reports/4_unconstrained.txt $slice_master $sync_pattern
