lassign $argv top out sdc libraries boxes
set sources [lrange $argv 5 end]
set platform $::env(PLATFORM_DIR)
set threads $::env(SYNTH_THREADS)

# LIBRARIES
foreach library $libraries {
  read_liberty $library
}

# CELL CHOICE
# Only RVT flops that have a scan twin. DFFHQx4 and the flops with set or clear have none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set_dont_use {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef [glob -nocomplain $platform/lef/fakeram*.lef] {
  read_lef -library $lef
}
flow_source $platform/setRC.tcl

# DESIGN
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# Registers keep their names and polarity so that the layout can be proved against the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

# The write queue and holding buffers are flop arrays of a few kilobits. Every real memory is a macro.
set_memory_limit 16384

foreach file $sdc {
  read_sdc -read_dir /opt/signoff $file
}

# Port budgets count from the mean clock arrival at the registers, so the clocks are ideal here.
# With the estimated tree they would lose its depth at every output and gain it at every input.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt

# THRESHOLD SHARE
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set total 0
dict for {flavor count} $counts {
  incr total $count
}
set report [open $out/synth_vt.txt w]
dict for {flavor count} $counts {
  puts $report [format "%-6s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

write_netlist $out/synth.v
