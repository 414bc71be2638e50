# CLOCK
create_clock -name clk_core -period 833 [get_ports clk]

source [file join [file dirname [info script]] zvc_slice_env.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# NPU STREAMS
set npu_inputs [get_ports -filter "direction == input" npu_*]
set npu_outputs [get_ports -filter "direction == output" npu_*]
set_input_delay {*}$core -max 435 $npu_inputs
set_input_delay {*}$core -min -5 $npu_inputs
set_output_delay {*}$core -max 435 $npu_outputs
set_output_delay {*}$core -min -5 $npu_outputs

# AXI4 MANAGER
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 480 $axi_inputs
set_input_delay {*}$core -min -5 $axi_inputs
set_output_delay {*}$core -max 480 $axi_outputs
set_output_delay {*}$core -min -5 $axi_outputs

# TABLE, CONFIGURATION AND BIST
# Paths through these ports are shared with the top. The slice gets 375 ps and the top 400 ps, so
# the whole path also fits the 800 ps that shift leaves between neighbouring phases.
set top_inputs [get_ports -filter "direction == input" {tbl_* cfg_* bist_*}]
set top_outputs [get_ports -filter "direction == output" {tbl_* cfg_* bist_*}]
set_input_delay {*}$core -max 433 $top_inputs
set_input_delay {*}$core -min -5 $top_inputs
set_output_delay {*}$core -max 433 $top_outputs
set_output_delay {*}$core -min -5 $top_outputs

# RESET
# rst_n comes from the top's synchronizer and also forces the handshake outputs low, so it must
# reach the slice early enough to pass through a gate to the NPU and AXI4 outputs in the same cycle.
set_input_delay {*}$core -max 250 [get_ports rst_n]
set_input_delay {*}$core -min -5 [get_ports rst_n]

# SCAN
set scan_inputs [get_ports -filter "direction == input" scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay {*}$core -max 394 $scan_inputs
set_input_delay {*}$core -min -5 $scan_inputs
set_output_delay {*}$core -max 394 $scan_outputs
set_output_delay {*}$core -min -5 $scan_outputs
