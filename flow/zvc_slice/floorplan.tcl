source flow/common/platform.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)

read_verilog $build/synth.v
link_design zvc_slice
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
restrict_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# AREA
# Flops count at the size of their scan twin, which replaces them before placement.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $macros] != 4} {
  error "expected four $macro_master macros, found [llength $macros]"
}

# OUTLINE
# The die has the aspect ratio r, and its core, inside margins m on both sides, the area A at the
# target: (w - 2m)(rw - 2m) = A, solved for the width w.
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set margins [expr {2.0 * $core_margin}]
set linear [expr {($aspect_ratio + 1.0) * $margins}]
set die_width [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * ($margins * $margins - $core_needed))) / (2.0 * $aspect_ratio)}]
set site_width 0.054
set die_width [expr {round($die_width / $site_width) * $site_width}]
set die_height [expr {round($aspect_ratio * $die_width / $row_height) * $row_height}]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

# MACROS
# Pair A (sectors 0 and 1) stands on the west edge, pair B on the east, each with its lower sector first.
# The west pair is mirrored so that all pins on the macros' left edges face the central channel.
lassign $macro_halo halo_x halo_y
set macros [lsort -dictionary [lmap inst $macros {$inst getName}]]
set macro_width [microns [[[$block findInst [lindex $macros 0]] getMaster] getWidth]]
set macro_height [microns [[[$block findInst [lindex $macros 0]] getMaster] getHeight]]
set lower_y [expr {round($macro_bottom / $macro_grid) * $macro_grid}]
# The upper macro stands two M4 tracks above the lower one. Abutted, its rd_out[0] pin lay 48 nm
# from the lower macro's M4 obstruction, where the rules want 72 nm.
set m4_pitch 0.048
set upper_y [expr {ceil(($lower_y + $macro_height) / $m4_pitch) * $m4_pitch + 2 * $m4_pitch}]
set west_x [lindex $core_box 0]
set east_x [expr {[lindex $core_box 2] - $macro_width}]
foreach name $macros x [list $west_x $west_x $east_x $east_x] y [list $lower_y $upper_y $lower_y $upper_y] \
        orientation {MY MY R0 R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}
set macro_top [expr {$upper_y + $macro_height}]

# M6 BANDS
# The top's buses cross the slice on M6 in narrow bands kept off the macro rows, where the M6 straps
# must stay to feed the macros. Each band spans two strap pitches and sits between two strap pairs,
# so that the cells under it are fed from both sides. One band lies just above the first pair at the
# south edge, under the AXI registers, and the others are stacked above the macros.
set pitch [dict get $m6_straps -pitch]
set pair [expr {2.0 * [dict get $m6_straps -width] + [dict get $m6_straps -spacing]}]
set first_pair [expr {[lindex $core_box 1] + [dict get $m6_straps -offset] - [dict get $m6_straps -width] / 2.0}]
set slot_height [expr {2.0 * $pitch - $pair - 2.0 * $band_clearance}]
set band_count [expr {int(ceil($band_share * $die_height / $slot_height))}]
set band_height [expr {$band_share * $die_height / $band_count}]
set north_index [expr {int(ceil(($macro_top + $halo_y + $band_clearance - $first_pair - $pair) / $pitch))}]
set bands {}
set pair_index 0
while {[llength $bands] < $band_count} {
  lappend bands [list [expr {$first_pair + $pair_index * $pitch + $pair + $band_clearance}] $band_height]
  set pair_index [expr {$pair_index == 0 ? $north_index : $pair_index + 2}]
}
set low [lindex $bands end 0]
set south_pair [expr {$first_pair + 2.0 * $pitch}]
if {$low + $band_height > $die_height || $south_pair + $pair + $band_clearance > $lower_y - $halo_y} {
  error "the M6 bands do not fit beside the macro rows; move the macros or widen the slice"
}
set m6 [[ord::get_db_tech] findLayer M6]
foreach band $bands {
  lassign $band low height
  set y1 [expr {round($low * $dbu)}]
  set y2 [expr {round(($low + $height) * $dbu)}]
  odb::dbObstruction_create $block $m6 0 $y1 [expr {round($die_width * $dbu)}] $y2
  puts [format "BAND M6 %.3f to %.3f um" [microns $y1] [microns $y2]]
}

# PINS
set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:*
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
set east_low [expr {$macro_top + $halo_y}]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:$east_low-[lindex $core_box 3]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
