read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc verdict {ok text} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

# CELLS
# Macros, taps, end caps, fill and decap are left out. Every other standard cell counts, whether
# it came from synthesis or from repair.
set cells 0
set cell_area 0.0
set flavors [dict create R 0 L 0 SL 0 other 0]
set hold_cells 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  } else {
    dict incr flavors other
  }

  # Every cell that a hold repair inserts counts. Timing repair names its cells hold<n> and marks
  # them as timing cells, and the test-mode hold stage names its delay cells test_hold<n>. Delay
  # cells serve only hold, so each one counts wherever it stands, a resized port buffer too.
  set name [$inst getName]
  if {([regexp {(^|/)hold\d+$} $name] && [$inst getSourceType] eq "TIMING")
      || [regexp {(^|/)test_hold\d*$} $name] || [string match HB* [$master getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
puts "[file tail $::env(CHECK_DB)] of $::env(LEVEL), $cells cells, [format %.1f $cell_area] um2"

# THRESHOLD FLAVORS
set slvt_limit 0.32
set slvt_share [expr {double([dict get $flavors SL]) / max($cells, 1)}]
puts [format "     RVT %d LVT %d SLVT %d, other %d" {*}[dict values $flavors]]
verdict [expr {$cells > 0 && [dict get $flavors other] == 0}] "every cell has a threshold flavor"
verdict [expr {$slvt_share <= $slvt_limit}] \
  [format "SLVT %.1f%% of the cells, at most %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# HOLD BUFFERS
set hold_limit 0.10
set hold_share [expr {$hold_area / max($cell_area, 1.0)}]
set leading [lrange [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0 7]
puts "     hold cells by master: $leading"
verdict [expr {$hold_share < $hold_limit}] \
  [format "%d hold cells, %.1f um2, %.2f%% of the cell area, under %.0f%%" \
    $hold_cells $hold_area [expr {100 * $hold_share}] [expr {100 * $hold_limit}]]

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
