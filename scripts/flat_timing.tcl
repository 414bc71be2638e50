# SETTINGS
set skew_limit 100.0                ;# ps, clk_core across both levels
set path_count 20
set mode_file signoff/zvc_top_base.toml  ;# the top settings that hold the modes

set summary {}
set failures {}

proc note {line} {
  lappend ::summary $line
  puts "FLAT $line"
}

proc fail {reason} {
  lappend ::failures $reason
  puts "FLAT fails: $reason"
}

# The summary is written at every exit, so that a run which stops early still leaves its reason.
proc finish {} {
  set last [expr {[llength $::failures] ? "FLAT FAIL: [join $::failures {; }]" : "FLAT PASS"}]
  if {[info exists ::top_note]} {
    append last " ($::top_note)"
  }
  lappend ::summary $last
  if {[info exists ::out]} {
    set channel [open $::out/summary.txt w]
    puts $channel [join $::summary "\n"]
    close $channel
  }
  puts $last
  exit [expr {[llength $::failures] > 0}]
}

proc stop {reason} {
  fail $reason
  finish
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    stop "missing input $path ($name)"
  }
  return $path
}

# INPUTS
set out [setting FLAT_OUT]
file mkdir $out
foreach report {summary.txt parasitics.txt constraints.txt setup.txt hold.txt crossing.txt skew.txt} {
  file delete $out/$report
}
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [input_file FLAT_TOP_NETLIST]
set slice_netlist [input_file FLAT_SLICE_NETLIST]
set slice_spef [input_file FLAT_SLICE_SPEF]

# The top's SPEF can be left out on purpose while the top is not routed yet, and the summary says so.
if {[setting FLAT_TOP_SPEF] eq "none"} {
  set top_spef ""
  set top_note "top without parasitics"
} else {
  set top_spef [input_file FLAT_TOP_SPEF]
}
set extra_sdc {}
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  set extra_sdc $::env(FLAT_EXTRA_SDC)
}
note "mode $mode, corner $corner"

# MODE CONSTRAINTS
# The files of each mode are taken from the top's sign-off settings, so that both read the same.
set channel [open $mode_file]
set text [read $channel]
close $channel
set mode_sdc {}
foreach block [lrange [split [string map {"\[\[mode\]\]" \x01} $text] \x01] 1 end] {
  regexp {^(.*?)\n\[} $block -> block
  if {[regexp {name\s*=\s*"([^"]+)"} $block -> name] && $name eq $mode &&
      [regexp {sdc\s*=\s*\[([^\]]*)\]} $block -> files]} {
    set mode_sdc [regexp -all -inline {[^\s",]+} $files]
  }
}
if {![llength $mode_sdc]} {
  stop "$mode_file names no SDC files for mode $mode"
}
foreach file [concat $mode_sdc $extra_sdc] {
  if {![file isfile $file] || ![file readable $file]} {
    stop "missing constraint file $file"
  }
}

# LIBERTY OF ONE CORNER
# The SRAMs have a typical view only, which is read at both corners and derated below.
set lib_dir [setting PLATFORM_DIR]/lib/NLDM
if {![dict exists {slow SS fast FF} $corner]} {
  stop "corner $corner is neither slow nor fast"
}
set corner_code [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz
                 SEQ_%_@_nldm_220123.lib SIMPLE_%_@_nldm_211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_[string map [list % $flavor @ $corner_code] $group]
  }
}
lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing Liberty file $library"
  }
  read_liberty $library
}

# NETLISTS
# No LEF is read, so the design links from Liberty alone and keeps the slice instances as
# hierarchy, which read_spef -path needs. A cell without Liberty fails the link.
read_verilog $top_netlist
read_verilog $slice_netlist
if {![link_design -no_black_boxes zvc_top]} {
  stop "unlinked cells in $top_netlist or $slice_netlist, listed in the log above"
}
set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == zvc_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  stop "$top_netlist holds no instance of zvc_slice"
}
note "top $top_netlist, slice $slice_netlist on [join $slices {, }]"

# PARASITICS
# Every line that a SPEF reader warns about is a net or pin that does not match the netlist.
proc read_parasitics {file args} {
  set status [catch {with_output_to_variable output {read_spef {*}$args $file}} message]
  puts -nonewline $output
  if {$status} {
    fail "$file not read: $message"
  }
  set mismatches [regexp -all -line {^\[(WARNING|ERROR) } $output]
  if {$mismatches} {
    fail "$mismatches messages while reading $file[expr {[llength $args] ? " on [lindex $args end]" : ""}]"
  }
}

if {$top_spef ne ""} {
  read_parasitics $top_spef
}
foreach slice $slices {
  read_parasitics $slice_spef -path $slice
}

# The timer joins the files at the slice pins and warns about what it could not join only when
# it first computes delays, so that is done here, before any constraint is read.
with_output_to_variable output {report_worst_slack -max}
puts -nonewline $output
report_parasitic_annotation -report_unannotated > $out/parasitics.txt
set channel [open $out/parasitics.txt]
set text [read $channel]
close $channel
if {![regexp {^(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text -> whole partial in_part] ||
    ![regexp {Found (\d+) unannotated drivers} $whole -> unannotated]} {
  stop "report_parasitic_annotation gave no counts"
}

# A driver without parasitics is missed only if its net has a load and does not come from a tie
# cell. Without the top's SPEF every net of the top is left out, and so is the top's side of every
# net that crosses a slice pin.
set missed {}
foreach name [regexp -all -inline -line {^ \S+$} $whole] {
  set name [string trim $name]
  if {$top_spef eq "" && ![string match u_slice* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missed $name
  }
}
note "parasitics: [expr {$top_spef eq "" ? "none at the top" : "top $top_spef"}], slice $slice_spef on every copy;\
  $unannotated drivers without them, $partial with them in part"
if {[llength $missed]} {
  fail "[llength $missed] drivers with loads have no parasitics, the first [lindex $missed 0]"
}
if {$top_spef ne "" && $partial > 0} {
  fail "$partial drivers have parasitics in part, so the files were not joined at the slice pins"
}

# CONSTRAINTS
# read_sdc stops at the first command that fails. The files are run here one command at a time
# instead, so that every failing line is listed, and a command that prints a warning counts as
# failing too. A nested SDC is read the same way.
set ::clock_tree_built 1
set sdc_failures {}

proc read_constraints {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set caller [info script]
  info script $file
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      set first $number
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set before [llength $::sdc_failures]
    set status [catch {with_output_to_variable output {uplevel #0 $command}} message]
    puts -nonewline $output
    if {[llength $::sdc_failures] == $before} {
      if {$status} {
        lappend ::sdc_failures "$file line $first: $message"
      } elseif {[regexp -line {^\[(WARNING|ERROR) .*$} $output warning]} {
        lappend ::sdc_failures "$file line $first: $warning"
      }
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    lappend ::sdc_failures "$file line $first: command not complete at the end of the file"
  }
  info script $caller
}

rename source source_tcl
proc source {args} {
  if {[llength $args] == 1 && [string match *.sdc [lindex $args 0]]} {
    read_constraints [lindex $args 0]
  } else {
    uplevel 1 [list source_tcl {*}$args]
  }
}
foreach file [concat $mode_sdc $extra_sdc] {
  read_constraints $file
}
rename source {}
rename source_tcl source

set channel [open $out/constraints.txt w]
puts $channel "Read: [join [concat $mode_sdc $extra_sdc] {, }]"
puts $channel [join $sdc_failures "\n"]
close $channel
if {[llength $sdc_failures]} {
  fail "[llength $sdc_failures] constraint lines failed, first [lindex $sdc_failures 0]"
}
note "constraints: [join [concat $mode_sdc $extra_sdc] {, }], [llength $sdc_failures] lines failed"

# DERATES AND CLOCKS
# 5% on cells and nets at both levels, and 10% on the SRAMs of both levels, whose typical view
# stands in at every corner.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
foreach macro {fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
set_propagated_clock [all_clocks]

# SETUP AND HOLD
proc slack_figure {side} {
  with_output_to_variable worst {report_worst_slack -$side -digits 2}
  with_output_to_variable total {report_tns -$side -digits 2}
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> wns] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> tns]} {
    fail "no $side slack found: [string trim $worst]"
    return {}
  }
  return [list $wns $tns]
}

report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out/setup.txt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $out/hold.txt
foreach side {max min} name {setup hold} {
  set figure [slack_figure $side]
  if {![llength $figure]} {
    continue
  }
  lassign $figure wns tns
  note "$name WNS $wns ps, TNS $tns ps"
  if {$wns < 0} {
    fail "$name WNS $wns ps"
  }
}

# PATHS ACROSS A SLICE BOUNDARY
# Every path through a pin of a slice instance crosses the boundary, whether it runs between the
# top and a slice or from one slice to another.
set boundary [get_pins -of_objects [get_cells $slices]]
set channel [open $out/crossing.txt w]
puts $channel "Paths through the pins of [join $slices {, }], worst first\n"
close $channel
foreach side {max min} name {setup hold} {
  with_output_to_variable table {
    report_checks -path_delay $side -through $boundary -group_path_count $path_count \
      -endpoint_path_count 1 -format summary -digits 2
  }
  set channel [open $out/crossing.txt a]
  puts $channel "$name\n$table"
  close $channel
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 >> $out/crossing.txt
  set worst {}
  foreach line [split $table "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(\S+)\s+\(\S+\)\s+(-?[0-9.]+)} $line -> from to slack] ||
        [regexp {^(\S+)\s+(\S+)\s+(-?[0-9.]+)$} $line -> from to slack]} {
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $from $to]
      }
    }
  }
  if {[llength $worst]} {
    lassign $worst slack from to
    note "worst $name across a slice boundary: $slack ps, $from to $to"
  } else {
    note "no $name path across a slice boundary"
  }
}

# CLOCK ARRIVAL ACROSS THE HIERARCHY
# Each register and SRAM clock pin is taken at the latency of the clock's rising edge, midway
# between early and late, as the port budgets take it.
proc clock_latencies {clock} {
  set head "($clock ^) "
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text "\n"] {
      if {[string first $head $line] != 0} {
        continue
      }
      if {[regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late] ||
          [regexp {\) r ---:--- f (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
        dict set latencies [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
      }
    }
  }
  return $latencies
}

proc level_of {pin slices} {
  foreach slice $slices {
    if {[string first $slice/ $pin] == 0} {
      return $slice
    }
  }
  return top
}

set channel [open $out/skew.txt w]
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set latencies [clock_latencies $clock]
  set registers [llength [all_registers -clock $clock -clock_pins]]
  puts $channel "Clock $clock, rising edge, latency midway between early and late (ps)\n"
  puts $channel [format "%-10s %7s %9s %9s %9s" level pins earliest latest spread]
  foreach level [concat top $slices] {
    set times [dict values [dict filter $latencies script {pin time} {expr {[level_of $pin $::slices] eq $level}}]]
    if {[llength $times]} {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f" $level [llength $times] $low $high [expr {$high - $low}]]
    } else {
      puts $channel [format "%-10s %7d" $level 0]
      if {$clock eq "clk_core"} {
        fail "clk_core reaches no register clock pin at $level"
      }
    }
  }
  if {[dict size $latencies] < $registers} {
    fail "$clock: [expr {$registers - [dict size $latencies]}] of its $registers clock pins have no rising arrival"
  }
  if {[dict size $latencies]} {
    set ranked [lsort -real -stride 2 -index 1 $latencies]
    lassign [lrange $ranked 0 1] first_pin first_time
    lassign [lrange $ranked end-1 end] last_pin last_time
    set spread [expr {$last_time - $first_time}]
    puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f" all [dict size $latencies] $first_time $last_time $spread]
    puts $channel "earliest $first_pin, latest $last_pin\n"
    if {$clock eq "clk_core"} {
      note [format "clk_core spread across the hierarchy %.1f ps over %d clock pins, limit %.0f ps" \
        $spread [dict size $latencies] $skew_limit]
      if {$spread > $skew_limit} {
        fail [format "clk_core spread %.1f ps over %.0f ps" $spread $skew_limit]
      }
    }
  }
}
close $channel
if {"clk_core" ni $clocks} {
  note "clk_core is not a clock in mode $mode, so its spread is not measured here"
}

report_clock_skew -digits 2 >> $out/skew.txt
report_clock_skew -hold -digits 2 >> $out/skew.txt
report_clock_latency -digits 2 >> $out/skew.txt
if {"clk_core" in $clocks} {
  with_output_to_variable text {report_clock_skew -clocks clk_core -digits 2}
  if {[regexp {(-?[0-9.]+) setup skew} $text -> skew]} {
    note "report_clock_skew clk_core: setup skew $skew ps"
  } else {
    fail "report_clock_skew gave no setup skew for clk_core"
  }
}

# REPORTS
foreach report {parasitics.txt constraints.txt setup.txt hold.txt crossing.txt skew.txt} {
  if {![file exists $out/$report] || [file size $out/$report] == 0} {
    fail "report $report missing or empty"
  }
}
finish
