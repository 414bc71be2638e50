set ::clock_tree_built 1
load_stage $build/5_route.odb
read_sdc constraints/scan_en_flow.sdc
set_propagated_clock [all_clocks]

# CHECKS
global_connect
check_placement -verbose
check_macros
check_supplies

# The database is written before extraction, which drops the router's patches from it. Timing is
# closed on these parasitics by the ECO stage, which writes the final outputs.
write_db $build/6_final.odb

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
read_sdc $::env(SDC_FILE)
read_sdc constraints/scan_en_flow.sdc
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_hold.txt
foreach scene {slow fast} {
  report_clock_skew -scenes $scene -digits 1
  report_clock_latency -scenes $scene -digits 1
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_design_area
