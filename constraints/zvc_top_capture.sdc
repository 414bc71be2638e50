# CLOCKS
create_clock -name scan_clk_top -period 4000 [get_ports scan_clk_top]
create_clock -name scan_clk_s0 -period 4000 [get_ports scan_clk_s0]
create_clock -name scan_clk_s1 -period 4000 [get_ports scan_clk_s1]
create_clock -name scan_clk_s2 -period 4000 [get_ports scan_clk_s2]
create_clock -name scan_clk_s3 -period 4000 [get_ports scan_clk_s3]

# MODE
# The clock muxes select the scan clocks and the flops take their functional input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] zvc_top_env.sdc]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_clk_*]
source [file join [file dirname [info script]] zvc_top_test_ports.sdc]

# PATHS BETWEEN LEVELS
# Only one level's scan clock pulses in each capture, so no path between levels is launched and
# captured by the same pulse. The clocks come over separate chip routes, and their hold relation
# at the shared edge does not occur.
set_false_path -hold -from [get_clocks scan_clk_top] -to [get_clocks {scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3}]
set_false_path -hold -from [get_clocks {scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3}] -to [get_clocks scan_clk_top]

# CORE RESET
# The core reset reaches every level over the synchronizer bypass. It gets an input delay on each
# level's clock too, so that its hold into each level stays timed beside the cut above.
foreach slice {0 1 2 3} {
    set phase [at_mean_arrival scan_clk_s$slice]
    set_input_delay {*}$phase -max 1600 -add_delay [get_ports rst_core_n]
    set_input_delay {*}$phase -min 0 -add_delay [get_ports rst_core_n]
}
