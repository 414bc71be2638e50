read_db $::env(CASE_SOURCE_DB)

# Delay cells named as the test-mode hold stage names them are added, unconnected, until hold
# cells take 11% of the cell area, one point above the limit. The cell check must count them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set inst_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $inst_area}]
  if {[regexp {(^|/)(test_)?hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]} {
    set hold_area [expr {$hold_area + $inst_area}]
  }
}

set added 0
while {$hold_area < 0.11 * $cell_area} {
  incr added
  if {[odb::dbInst_create $block $master test_hold[expr {900000 + $added}]] eq "NULL"} {
    error "test_hold[expr {900000 + $added}] exists"
  }
  set cell_area [expr {$cell_area + $area}]
  set hold_area [expr {$hold_area + $area}]
}
puts "$added delay cells added, hold cells now [format %.1f [expr {100 * $hold_area / $cell_area}]]% of the cell area"

write_db $::env(CASE_DB)
