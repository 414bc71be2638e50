source flow/common/platform.tcl
source flow/zvc_slice/config.tcl
set build $::env(BUILD_DIR)
load_stage $build/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the slice's supply pins. pdngen leaves them out of the M6 bands, which are
# routing obstructions from the floorplan.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_straps
add_pdn_stripe -grid core -layer M6 {*}$m6_straps -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' rails run on M4 along their whole width. Denser M5 straps over each macro take them up to M6.
# The grid's halo is kept to the macros' own width, so that the core M5 straps beside a stack still
# reach the rows next to it. With the full halo the east stack's rows hung 5 um from the nearest strap.
define_pdn_grid -name rob -voltage_domains CORE -macro -cells $macro_master -halo [list 0.0 [lindex $macro_halo 1]]
add_pdn_stripe -grid rob -layer M5 {*}$rob_m5_straps
add_pdn_connect -grid rob -layers {M4 M5}
add_pdn_connect -grid rob -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
