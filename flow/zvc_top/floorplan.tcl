source flow/common/platform.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)
set slice_build $::env(SLICE_DIR)

read_lef $slice_build/zvc_slice.lef
read_liberty $slice_build/zvc_slice_slow.lib
read_verilog $build/synth.v
link_design zvc_top
read_sdc $::env(SDC_FILE)
source flow/common/rc.tcl
restrict_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc snap {value} { return [expr {round($value / $::block_grid) * $::block_grid}] }

# AREA
# Flops count at the size of their scan twin, which replaces them before placement.
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    lappend banks [$inst getName]
    continue
  }
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  error "expected eight $bank_master banks, found [llength $banks]"
}

# OUTLINE
# The table column holds two stacks of banks and, between them, the top's own logic at its target density.
set slice [[ord::get_db] findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
lassign $bank_halo halo_x halo_y
set logic_width [expr {$cell_area / $table_utilization / $slice_height}]
set table_width [snap [expr {2.0 * ($bank_width + $halo_x) + $logic_width}]]
set slice_x {}
lappend slice_x [snap $side_strip]
lappend slice_x [snap [expr {[lindex $slice_x 0] + $slice_width + $channel}]]
set table_x [snap [expr {[lindex $slice_x 1] + $slice_width + $channel}]]
lappend slice_x [snap [expr {$table_x + $table_width + $channel}]]
lappend slice_x [snap [expr {[lindex $slice_x 2] + $slice_width + $channel}]]
set die_width [snap [expr {[lindex $slice_x 3] + $slice_width + $side_strip}]]
set slice_y [snap $edge_strip]
set die_height [snap [expr {$slice_y + $slice_height + $edge_strip}]]
set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site $site_name
source $platform/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.1f um2, table column %.2f um, die %.3f x %.3f um" $cell_area $table_width $die_width $die_height]

# SLICES
# Slices 0 and 1 stand west of the table column in R0, slices 2 and 3 east of it mirrored, so that
# every slice's east edge, with the table and control pins, faces the column.
foreach name $slices x $slice_x orientation {R0 R0 MY MY} {
  place_macro -macro_name $name -location [list $x $slice_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# TABLE BANKS
# Two stacks of four, centred on the die's height. The west stack is mirrored so that the pins on
# the banks' left edges face the logic between the stacks. Each bank stands two M4 tracks above the
# one below it: abutted, the wire to a bank's top pin lay too close to the next bank's obstruction.
set m4_pitch 0.048
set bank_step [expr {ceil($bank_height / $m4_pitch) * $m4_pitch + 2 * $m4_pitch}]
set stack_y [snap [expr {($die_height - 3 * $bank_step - $bank_height) / 2.0}]]
foreach name $banks index {0 1 2 3 4 5 6 7} {
  set west [expr {$index < 4}]
  set x [expr {$west ? $table_x : $table_x + $table_width - $bank_width}]
  set y [expr {$stack_y + ($index % 4) * $bank_step}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$west ? "MY" : "R0"}] -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# PINS
# Each slice's NPU pins stand above it on the north edge and its AXI pins below it on the south edge.
foreach name $slices index {0 1 2 3} x $slice_x {
  set span [format "%.3f-%.3f" $x [expr {$x + $slice_width}]]
  set_io_pin_constraint -pin_names [get_ports npu${index}_*] -region top:$span
  set_io_pin_constraint -pin_names [get_ports axi${index}_*] -region bottom:$span
}
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:*
# In the test modes scan_mode bypasses the configuration reset's synchronizer, and the reset, which
# forces reg_ack low, runs from pin to pin within the fifth of the scan period that the two port
# budgets leave. The two pins stand together, and placement puts the bypass and the gate beside them.
set_io_pin_constraint -group -order -pin_names [get_ports {rst_cfg_n reg_ack}]

# The scan ports of a slice's chains stand on the north edge over the channel beside its pin edge,
# near its scan pins. In the table column they were up to 300 um from the outer slices, too far for
# the test port budget in the functional mode.
set top_test_ports [get_ports {clk_* rst_core_n scan_mode scan_en}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend top_test_ports {*}[get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
foreach index {0 1 2 3} x $slice_x orientation {R0 R0 MY MY} {
  set channel_x [expr {$orientation eq "R0" ? $x + $slice_width : $x - $channel}]
  set ports {}
  for {set chain [expr {$scan_chains * ($index + 1)}]} {$chain < $scan_chains * ($index + 2)} {incr chain} {
    lappend ports {*}[get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
  }
  set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $channel_x [expr {$channel_x + $channel}]]
}
set table_span [format "%.3f-%.3f" $table_x [expr {$table_x + $table_width}]]
set_io_pin_constraint -pin_names $top_test_ports -region bottom:$table_span
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
