source flow/common/platform.tcl
source flow/common/scenes.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)

# The slices are timed by the views of their final database, and their own pins are left to them.
set slice_views $::env(SLICE_DIR)/handoff
read_liberty $slice_views/zvc_slice_slow.lib
set fast_views [list $slice_views/zvc_slice_fast.lib]
set block_pattern u_slice*
set scan_clock_ports scan_clk_*
set test_modes {
  {shift {constraints/zvc_top_shift.sdc}}
  {capture {constraints/zvc_top_capture.sdc}}
}
source flow/common/scan_hold.tcl
