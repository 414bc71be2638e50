# CLOCKS
# The chip staggers the five scan clocks by a fifth of the period so that no two levels switch together.
create_clock -name scan_clk_top -period 4000 -waveform {0 2000} [get_ports scan_clk_top]
create_clock -name scan_clk_s0 -period 4000 -waveform {800 2800} [get_ports scan_clk_s0]
create_clock -name scan_clk_s1 -period 4000 -waveform {1600 3600} [get_ports scan_clk_s1]
create_clock -name scan_clk_s2 -period 4000 -waveform {2400 4400} [get_ports scan_clk_s2]
create_clock -name scan_clk_s3 -period 4000 -waveform {3200 5200} [get_ports scan_clk_s3]

# MODE
# The clock muxes select the scan clocks and the flops take their scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The core reset reaches flops of all five phases over the synchronizer bypass. It is held released
# during shift, where the flops ignore it, and is timed in capture, where the clocks share one edge.
set_case_analysis 1 [get_ports rst_core_n]

source [file join [file dirname [info script]] zvc_top_env.sdc]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_clk_*]
source [file join [file dirname [info script]] zvc_top_test_ports.sdc]

# PATHS BETWEEN LEVELS
# Every chain stays within its level, so each path between a slice and the top's flops ends on a
# functional input, which the scan flop ignores while scan_en is high. The kit's scan flop checks D
# whatever SE is, so setup on these paths is bound by one scan period, without the clock latencies,
# in place of the phase relation. Hold stays timed. A false path here left these crossings without
# a bound, which sign-off's crossing rule does not accept (run top-whole-1).
set slice_clocks [get_clocks {scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3}]
set_max_delay 4000 -ignore_clock_latency -from $slice_clocks -to [get_clocks scan_clk_top]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks scan_clk_top] -to $slice_clocks
