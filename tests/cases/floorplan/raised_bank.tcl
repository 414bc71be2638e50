source flow/zvc_top/config.tcl
read_db $::env(CASE_SOURCE_DB)

# The highest bank of the west stack is raised by 0.5 um, five times the gap between banks that
# the floorplan check allows.
set block [ord::get_db_block]
set west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend west [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
  }
}
set west_x [lindex [lsort -integer -index 0 $west] 0 0]
set stack [lsort -integer -index 1 [lmap bank $west {
  if {[lindex $bank 0] != $west_x} continue
  set bank
}]]
set bank [lindex $stack end 2]
lassign [$bank getLocation] x y

# A FIRM macro cannot be moved, so it is released for the move and fixed again.
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + round(0.5 * [$block getDefUnits])}]
$bank setPlacementStatus $status
puts "[$bank getName] raised by 0.5 um, [llength $stack] banks in the west stack"

write_db $::env(CASE_DB)
