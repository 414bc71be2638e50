source flow/zvc_top/config.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set failures 0

proc verdict {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# SLICES IN ONE ROW
set boxes {}
foreach name $slices orientation {R0 R0 MY MY} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    verdict 0 "$name missing"
    continue
  }
  set box [$inst getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], expected $orientation"
}
if {[dict size $boxes] != 4} {
  puts "$failures checks failed"
  exit 1
}
set row_y [lsort -unique [lmap {name box} $boxes {lindex $box 1}]]
set west_to_east [lmap {name box} [lsort -stride 2 -index {1 0} -integer $boxes] {set name}]
verdict [expr {[llength $row_y] == 1 && $west_to_east eq $slices}] \
  "slices in one row west to east: $west_to_east, bottom at [lmap y $row_y {um $y}] um"

# TABLE BANKS
# A stack is the banks that share a left edge. Its pins must lie on the edge facing the other stack.
# Banks in a stack stand two M4 tracks apart, so that a top pin's wire clears the bank above.
set stack_gap 0.1                   ;# um
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    dict lappend stacks [[$inst getBBox] xMin] $inst
  }
}
set stack_x [lsort -integer [dict keys $stacks]]
set bank_count [llength [concat {*}[dict values $stacks]]]
verdict [expr {$bank_count == 8 && [llength $stack_x] == 2}] "$bank_count $bank_master banks in [llength $stack_x] stacks"
set room_west [lindex [dict get $boxes u_slice1] 2]
set room_east [lindex [dict get $boxes u_slice2] 0]
set column_west $room_east
set column_east $room_west
foreach x [lrange $stack_x 0 1] side {west east} {
  set banks [lmap pair [lsort -integer -index 0 [lmap inst [dict get $stacks $x] {
    list [[$inst getBBox] yMin] $inst
  }]] {lindex $pair 1}]
  set gaps {}
  set misplaced {}
  set top ""
  foreach inst $banks {
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin])}]
    set column_east [expr {max($column_east, [$box xMax])}]
    if {$top ne "" && ([$box yMin] < $top || [um [expr {[$box yMin] - $top}]] > $stack_gap)} {
      lappend gaps [format "%.2f" [um [expr {[$box yMin] - $top}]]]
    }
    set top [$box yMax]
    set inner [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMin] > $inner || [$pin xMax] < $inner} {
        lappend misplaced "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {[llength $banks] == 4 && [llength $gaps] == 0}] \
    "$side stack of [llength $banks] banks at [format %.2f [um $x]] um, gaps at most $stack_gap um [lrange $gaps 0 3]"
  verdict [expr {[llength $misplaced] == 0}] \
    "$side stack pins face the middle, [llength $misplaced] do not [lrange $misplaced 0 3]"
}
verdict [expr {$column_west >= $room_west && $column_east <= $room_east}] \
  [format "banks within %.2f to %.2f um, between u_slice1 and u_slice2" [um $column_west] [um $column_east]]

# CHANNELS AND EDGE STRIPS
# The table column counts as a block of the row from the west edge of its west stack to the east
# edge of its east stack.
set gap_limit 12.0
set spans [lmap name $slices {
  lassign [dict get $boxes $name] west - east
  list $west $east
}]
set spans [linsert $spans 2 [list $column_west $column_east]]
set channels {}
foreach west [lrange $spans 0 end-1] east [lrange $spans 1 end] {
  lappend channels [um [expr {[lindex $east 0] - [lindex $west 1]}]]
}
verdict [expr {[tcl::mathfunc::min {*}$channels] >= 0 && [tcl::mathfunc::max {*}$channels] <= $gap_limit}] \
  "channels [lmap width $channels {format %.2f $width}] um, at most $gap_limit"
set strips {}
foreach {name box} $boxes {
  lappend strips [um [expr {[lindex $box 1] - [$die yMin]}]] [um [expr {[$die yMax] - [lindex $box 3]}]]
}
set strips [lsort -real -unique [lmap width $strips {format %.2f $width}]]
verdict [expr {[lindex $strips 0] >= 0 && [lindex $strips end] <= $gap_limit}] "north and south strips $strips um, at most $gap_limit"

# PIN SIDES
# A pin is on a side when its shape touches that edge of the die. NPU and AXI pins must also stand
# within the span of their own slice.
set counts [dict create west 0 north 0 south 0]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  if {[string match reg_* $name]} {
    set wanted west
  } elseif {[regexp {^npu(\d)_} $name -> index]} {
    set wanted north
  } elseif {[regexp {^axi(\d)_} $name -> index]} {
    set wanted south
  }
  if {$wanted eq ""} {
    continue
  }
  dict incr counts $wanted
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set side none
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  }
  set within 1
  if {$wanted ne "west"} {
    lassign [dict get $boxes [lindex $slices $index]] slice_west - slice_east
    set within [expr {[$box xMin] >= $slice_west && [$box xMax] <= $slice_east}]
  }
  if {$side ne $wanted || !$within} {
    lappend misplaced [format "%s (%s at %.2f um)" $name $side [um [$box xMin]]]
  }
}
verdict [expr {[llength $misplaced] == 0 && [dict get $counts west] > 0 && [dict get $counts north] > 0 &&
               [dict get $counts south] > 0}] \
  "[dict get $counts west] register pins west, [dict get $counts north] NPU north, [dict get $counts south] AXI south,\
 [llength $misplaced] misplaced [lrange $misplaced 0 4]"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
