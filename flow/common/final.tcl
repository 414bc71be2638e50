set ::clock_tree_built 1
load_stage $build/5_route.odb
read_sdc constraints/scan_en_flow.sdc
set_propagated_clock [all_clocks]

# CHECKS
global_connect
check_placement -verbose
check_macros
check_supplies

# The database and DEF are written before extraction, which drops the router's patches from the
# database. The wires are extracted from the DEF in a step of their own, and the ECO stage closes
# timing on those parasitics.
write_db $build/6_final.odb
write_def $build/6_final.def
