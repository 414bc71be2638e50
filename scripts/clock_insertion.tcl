proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# INPUTS
set level [setting LEVEL]
set mode [setting INSERTION_MODE]
set out [setting INSERTION_OUT]
set build [setting BUILD_DIR]
set database [input_file $build/7_eco.odb]
set spef [input_file $build/final.spef]
if {![dict exists {func {} shift {} capture {}} $mode]} {
  error "mode $mode is none of func, shift and capture"
}
set constraints [list [input_file constraints/${level}_$mode.sdc]]
if {$mode eq "func"} {
  lappend constraints [input_file constraints/${level}_func_signoff.sdc]
}

# ONE CORNER
source flow/common/platform.tcl
if {$level eq "zvc_top"} {
  set view [expr {$mode eq "func" ? "zvc_slice_$corner.lib" : "zvc_slice_${mode}_$corner.lib"}]
  read_liberty [input_file [setting SLICE_DIR]/handoff/$view]
}

# Port delays play no part in a clock's arrival, so the constraints keep their ports on the ideal
# clock edge rather than on a reference register.
read_db $database
foreach file $constraints {
  read_sdc $file
}
source flow/common/rc.tcl
set_propagated_clock [all_clocks]

set status [catch {with_output_to_variable text {read_spef $spef}} message]
puts -nonewline $text
if {$status} {
  error "$spef not read: $message"
}
set mismatches [regexp -all -line {^\[(WARNING|ERROR) } $text]
if {$mismatches} {
  error "$mismatches messages while reading $spef"
}

# ARRIVALS
# Each clock pin is taken at the arrival of the clock's rising edge, midway between early and
# late as the port budgets take it, less the edge's time in the waveform.
proc sink_class {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "zvc_slice"} {
    return slices
  }
  if {[string match fakeram* $master]} {
    return srams
  }
  return registers
}

proc arrival {pin clock rise} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[string first "($clock ^) " $line] == 0 && [regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0 - $rise}]
    }
  }
  error "no rising arrival of $clock at [get_full_name $pin]"
}

file mkdir [file dirname $out]
set report [open $out w]
puts $report "# $level $mode $corner: [file tail $database], [file tail $spef], [join $constraints {, }]"
puts $report [format "%-14s %-10s %6s %8s %8s %8s" clock sinks pins min mean max]
set found 0
set reached {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set times {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set class [sink_class $pin]
    if {$class ne "slices"} {
      dict lappend times $class [arrival $pin $clock $rise]
    }
  }
  # A slice's clock pin is a sink at the top, whether its view counts it as a register or not.
  foreach pin [get_pins -quiet u_slice*/clk] {
    if {![catch {arrival $pin $clock $rise} time]} {
      dict lappend times slices $time
      dict set reached [get_full_name $pin] 1
    }
  }
  dict for {class values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-14s %-10s %6d %8.1f %8.1f %8.1f" $clock $class [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    incr found
  }
}
close $report
if {!$found} {
  error "no clock reaches a clock pin"
}
foreach pin [get_pins -quiet u_slice*/clk] {
  if {![dict exists $reached [get_full_name $pin]]} {
    error "no clock reaches [get_full_name $pin]"
  }
}
puts "INSERTION $out"
