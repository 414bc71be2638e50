# CLOCK
create_clock -name scan_clk -period 4000 [get_ports clk]

# MODE
# Scan enable is held asserted for the whole shift.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] zvc_slice_env.sdc]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# EVERY PORT
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$scan -max 1660 $inputs
set_input_delay {*}$scan -min -5 $inputs
set_output_delay {*}$scan -max 1660 $outputs
set_output_delay {*}$scan -min -5 $outputs
