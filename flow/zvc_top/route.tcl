source flow/common/platform.tcl
source flow/common/checks.tcl
source flow/common/scenes.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# The slices are timed by the views of their final database.
set slice_views $::env(SLICE_DIR)/handoff
read_liberty $slice_views/zvc_slice_slow.lib
define_corner_scenes [list $slice_views/zvc_slice_fast.lib]

# The wire values price the top's long clock trunks about 25% above extraction, so that on global
# routes slice0's clock read 17 ps late at FF against the reference register, and hold repair put
# delay ahead of slice0's inputs that setup then missed (run top-pass-3). Estimates from the
# extraction rules came within 5 ps of sign-off's parasitics there.
set estimates_by_rules 1

# Routing starts from the database on which hold in the test modes was repaired.
set route_input 4_scan_hold.odb
source flow/common/route.tcl
check_constrained $reports/5_unconstrained.txt $slice_master $sync_pattern
