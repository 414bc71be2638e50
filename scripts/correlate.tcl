# Endpoint slacks of one level's final database in one mode at one corner, timed as the flow's ECO
# stage times them, for comparison with sign-off's. One corner is loaded, as in sign-off.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "CORRELATE FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}
set mode [setting CORR_MODE]
set out [setting CORR_OUT]
set spef [setting CORR_SPEF]
set count [setting CORR_COUNT]
set settings_file [setting CORR_SETTINGS]
set build $::env(BUILD_DIR)

source flow/common/platform.tcl
if {$::env(LEVEL) eq "zvc_top"} {
  read_liberty $::env(SLICE_DIR)/handoff/zvc_slice_$corner.lib
}

# The mode's constraint files, as the level's sign-off settings name them.
set channel [open $settings_file]
set text [read $channel]
close $channel
set mode_sdc {}
foreach block [lrange [split [string map {"\[\[mode\]\]" \x01} $text] \x01] 1 end] {
  if {[regexp {name\s*=\s*"([^"]+)"} $block -> name] && $name eq $mode &&
      [regexp {sdc\s*=\s*\[([^\]]*)\]} $block -> files]} {
    set mode_sdc [regexp -all -inline {[^\s",]+} $files]
  }
}
if {![llength $mode_sdc]} {
  puts "CORRELATE FAIL: $settings_file names no constraint files for mode $mode"
  exit 1
}

set ::clock_tree_built 1
read_db $build/7_eco.odb
source flow/common/rc.tcl
read_spef $spef
# With CORR_EFFECTIVE, the constraints that sign-off wrote out for this mode and corner stand in for
# the project's, with sign-off's units and its registers at the mean clock arrival, so that what
# differs is the timer alone.
if {[info exists ::env(CORR_EFFECTIVE)] && $::env(CORR_EFFECTIVE) ne ""} {
  if {![file readable $::env(CORR_EFFECTIVE)]} {
    puts "CORRELATE FAIL: $::env(CORR_EFFECTIVE) is missing"
    exit 1
  }
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $::env(CORR_EFFECTIVE)
} else {
  foreach file $mode_sdc {
    read_sdc $file
  }
}
set_propagated_clock [all_clocks]
# A port load set after the parasitics is timed wrongly until they are read again.
read_spef $spef

set channel [open $out w]
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $count -endpoint_path_count 1]
  foreach end $ends {
    puts $channel [format "%s\t%s\t%.3f" $side [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
}
close $channel
puts "CORRELATE wrote $out"

# Paths to name in full, for a look at a difference.
if {[info exists ::env(CORR_REPORT)]} {
  foreach pin $::env(CORR_REPORT) {
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}
