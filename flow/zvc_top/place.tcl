source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/zvc_top/config.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
read_liberty $::env(SLICE_DIR)/zvc_slice_slow.lib
load_stage $build/2_pdn.odb
read_sdc constraints/scan_en_flow.sdc

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $::env(PNR_SEED)

# CONFIGURATION RESET BYPASS AND ACKNOWLEDGE GATE
# In the test modes rst_cfg_n reaches reg_ack through the synchronizer's bypass and the gate that
# forces reg_ack low during reset, within the fifth of the scan period that the port budgets leave.
# These cells are held beside the two pins while the chains are stitched and the placement is
# refined, and repair then buffers the reset from there to the configuration registers in the table
# column. The synchronizer's two flops are held together at the root of the configuration clock
# tree: beside the pins they drew the tree out to the west edge, 82 ps later than the core tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reset_pin [lindex [[$block findBTerm rst_cfg_n] getBPins] 0]
set pin_box [$reset_pin getBBox]
# Synthesis may have put buffers between the gate and the pin; they are moved with it.
proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1} {
    error "[$net getName] has [llength $drivers] drivers, expected one"
  }
  return [lindex $drivers 0]
}
set bypass [$block findInst u_reset_cfg.u_bypass]
set sync_flops [lmap name {u_reset_cfg.meta_q$_DFF_P_ u_reset_cfg.sync_q$_DFF_P_} {$block findInst $name}]
set cfg_mux [$block findInst u_clock_cfg.u_mux]
if {"NULL" in [list $bypass $cfg_mux {*}$sync_flops]} {
  error "the configuration reset synchronizer or clock mux lacks a cell"
}
set moved [list $bypass]
set driver [net_driver [[$block findBTerm reg_ack] getNet]]
while {[string match BUF* [[$driver getMaster] getName]]} {
  lappend moved $driver
  set driver [net_driver [[$driver findITerm A] getNet]]
}
if {![string match AND* [[$driver getMaster] getName]]} {
  error "reg_ack comes from [[$driver getMaster] getName], expected an AND gate"
}
lappend moved $driver
set beside_x [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}]
set beside_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach inst $moved {
  $inst setLocation $beside_x $beside_y
  $inst setPlacementStatus FIRM
}
foreach inst $sync_flops {
  $inst setLocation {*}[$cfg_mux getLocation]
  $inst setPlacementStatus FIRM
}
lappend moved {*}$sync_flops

# SCAN CHAINS
# Chains are stitched on the first placement, so that neighbours in a chain are neighbours on the die.
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $sync_pattern $scan_clock $build/scan_chains.txt \
  clk_core
global_placement -incremental -timing_driven -density $place_density -random_seed $::env(PNR_SEED)
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# REPAIR AND LEGALIZATION
# scan_en reaches every flop. The constraints set no fanout limit, so one is set here for repair
# to give it a buffer tree.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports
# The net between an input port and its buffer is held, so that no later repair hangs logic on
# the pin or takes the buffer out: setup repair once split rst_cfg_n's net and left the reset
# bypass on the pin, which sign-off's port buffer check does not accept (run top-pass-4). Ports
# without a buffer of their own, such as scan_mode under case analysis, stay free for repair.
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constrained $reports/3_unconstrained.txt $slice_master $sync_pattern

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

# REPORTS
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_setup.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
set flavors {}
foreach flavor {R L SL} {
  dict set flavors $flavor [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$flavor"]]
}
set total [tcl::mathfunc::max 1 [expr [join [dict values $flavors] +]]]
puts [format "THRESHOLD RVT %d LVT %d SLVT %d, SLVT %.1f%%" {*}[dict values $flavors] [expr {100.0 * [dict get $flavors SL] / $total}]]

# TRIAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $reports/3_congestion.rpt
