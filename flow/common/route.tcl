set ::clock_tree_built 1
# A level may put a stage between the clock tree and routing.
if {![info exists route_input]} {
  set route_input 4_cts.odb
}
load_stage $build/$route_input
read_sdc constraints/scan_en_flow.sdc
# A level may have its estimates follow the extraction rules instead of the wire values.
if {[info exists estimates_by_rules] && $estimates_by_rules} {
  estimate_by_extraction_rules $platform/rcx_patterns.rules
}
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# No overflow is accepted, so the stage stops here on a congested placement.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -verbose -congestion_report_file $reports/5_congestion.rpt
estimate_parasitics -global_routing

# Port delays count from the register nearest the mean clock arrival, which is found again on the
# routed wires. Read before any parasitics, the constraints chose a register 44 ps late at the top.
read_sdc $::env(SDC_FILE)
read_sdc constraints/scan_en_flow.sdc

# REPAIR ON GLOBAL ROUTES
set delay_cells [get_lib_cells */HB*_ASAP7_75t_R]
set hold_margin 5                   ;# ps, as after the clock tree
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt
check_placement -verbose

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# FILL AND DECAP
# Every gap is filled before detailed routing. Decap cells carry M1 inside, and placed after the
# wires they can break spacing to them. Each gap takes fill of its neighbours' threshold flavor.
set fill_cells {}
foreach flavor {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The kit's LEF has no antenna rules, so there is no antenna check to run here.
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# A database with violations is kept under another name, so that make never takes it for a result.
set drc_file [open $reports/5_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $drc_file]]
close $drc_file
puts "ROUTE $violations violations left"
if {$violations > 0} {
  write_db $build/5_route_unclean.odb
  error "detailed routing left $violations violations, listed in $reports/5_route_drc.rpt"
}
write_db $build/5_route.odb
