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

# SCAN CHAINS
# Chains are stitched on the first placement, so that neighbours in a chain are neighbours on the die.
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $sync_pattern $scan_clock $build/scan_chains.txt
global_placement -incremental -timing_driven -density $place_density -random_seed $::env(PNR_SEED)

# REPAIR AND LEGALIZATION
# scan_en reaches every flop. The constraints set no fanout limit, so one is set here for repair
# to give it a buffer tree.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
buffer_ports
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
