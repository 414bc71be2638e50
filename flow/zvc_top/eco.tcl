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

# Flat timing, which reads the slices' netlists and SPEF, found a slice output to a top port 9 ps
# worse than the slice's timing view gives (-4.3 ps against +5.0 ps, run top-pass-2), so the top
# takes paths within 15 ps.
set eco_margin 15.0
source flow/common/eco.tcl
check_constrained $reports/7_unconstrained.txt $slice_master $sync_pattern
