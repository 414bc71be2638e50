source flow/common/platform.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)
read_liberty $::env(SLICE_DIR)/zvc_slice_slow.lib
load_stage $build/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 cover the whole block and carry the current from the bumps. M7 joins them to the
# slices' M6 pins and to the M5 and M6 straps of the top's own rows, which stop at the slices.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps
add_pdn_stripe -grid core -layer M7 {*}$m7_straps
add_pdn_stripe -grid core -layer M8 {*}$m8_straps
add_pdn_stripe -grid core -layer M9 {*}$m9_straps
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# BANK GRID
# The grid's halo stops short of the rows above and below the stacks, so that the core straps still
# reach their rails.
lassign $bank_halo halo_x halo_y
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo [list $halo_x 0.0]
add_pdn_stripe -grid bank -layer M5 {*}$bank_m5_straps
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# The slices' abstracts leave M6 open in the bands, where the core straps would otherwise run. The
# bands belong to the top's buses, so M6 is blocked over the slices while the grid is built.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set covers {}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend covers [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# VDD and VSS alternate on one grid, centred on the die. Each bump feeds the M9 straps of its net that
# lie under its pad, and those points are written out as the grid's sources.
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set m9_x {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend m9_x $net [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set sources [open $build/bumps.txt w]
puts $sources [format "%-4s %-4s %9s %9s %9s" net bump layer x y]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    set under [lmap strap [lsort -real -unique [dict get $m9_x $net]] {expr {abs($strap - $x) <= $bump_pad / 2.0 ? $strap : [continue]}}]
    if {[llength $under] == 0} {
      error [format "no %s strap on M9 under the bump at %.2f %.2f" $net $x $y]
    }
    foreach strap $under {
      puts $sources [format "%-4s %2d,%-2d %9s %9.3f %9.3f" $net $column $row M9 $strap $y]
    }
  }
}
close $sources
puts "BUMPS [expr {$columns * $rows}] at a pitch of $bump_pitch um, sources in $build/bumps.txt"

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
