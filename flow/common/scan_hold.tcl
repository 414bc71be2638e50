# HOLD IN THE TEST MODES
# The functional constraints cut the paths between the core and configuration domains, so the
# functional hold repair sees neither the scan links between those domains nor the pins that the
# tester drives in shift and capture. This stage times each test mode at FF on the clock tree's
# database, and each of the level's own endpoints that misses hold by less than the margin gets a
# delay cell ahead of it, the smallest that covers the miss. Pins of hardened blocks are left to the
# blocks. The stage runs in a session of its own, since the test modes replace the functional one.
#
# The level's script sets test_modes ({mode {constraint files}} each), fast_views and block_pattern.
source flow/common/test_hold.tcl
set ::clock_tree_built 1
# The functional constraints are not read: the first test mode would replace them.
read_db $build/4_cts.odb
if {[info exists scan_clock_ports]} {
  hold_scan_clock_paths $scan_clock_ports
}
source flow/common/rc.tcl
restrict_cells
set fast_libraries [read_fast_libraries $fast_views]
define_test_mode_scenes $test_modes $fast_libraries
estimate_parasitics -placement

set hold_margin 25.0                ;# ps; routing and extraction took up to 17 ps of 10 (run top-pass-2)
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_test_mode_hold $test_modes $hold_margin $block_pattern -placement
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
foreach entry $test_modes {
  set scene [lindex $entry 0]_fast
  puts "TEST HOLD $scene worst hold [scene_worst_slack $scene min]"
}

write_db $build/4_scan_hold.odb
