source flow/common/platform.tcl
set build $::env(BUILD_DIR)
set level [file tail $build]
if {$level eq "zvc_top"} {
  read_liberty $::env(SLICE_DIR)/handoff/zvc_slice_slow.lib
}

# CONSTRAINTS OF EACH MODE
# Port delays count from the mean clock arrival at the registers of the routed level, so the
# written files name a reference register and hold plain numbers.
set ::clock_tree_built 1
read_db $build/7_eco.odb
set libraries [lmap library [get_libs *] {get_name $library}]
foreach entry $::env(HANDOFF_MODES) {
  set mode [lindex [split $entry :] 0]
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries
}
read_spef $build/final.spef
foreach entry $::env(HANDOFF_MODES) {
  lassign [split $entry :] mode files
  foreach file [split $files ,] {
    read_sdc -mode $mode $file
  }
}
foreach entry $::env(HANDOFF_MODES) {
  set mode [lindex [split $entry :] 0]
  write_sdc -mode $mode -map_hpins $build/handoff/${level}_$mode.sdc
}
