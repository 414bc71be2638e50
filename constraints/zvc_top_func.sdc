# CLOCKS
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

# MODE
# The clock muxes select clk_core and clk_cfg, and the reset synchronizers are in use. scan_mode is
# held here for the flow too, because left free it puts the pin resets onto functional paths.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] zvc_top_env.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# NPU STREAMS
set npu_inputs [get_ports -filter "direction == input" npu*]
set npu_outputs [get_ports -filter "direction == output" npu*]
set_input_delay {*}$core -max 375 $npu_inputs
set_input_delay {*}$core -min 0 $npu_inputs
set_output_delay {*}$core -max 375 $npu_outputs
set_output_delay {*}$core -min 0 $npu_outputs

# AXI4 MANAGERS
set axi_inputs [get_ports -filter "direction == input" axi*]
set axi_outputs [get_ports -filter "direction == output" axi*]
set_input_delay {*}$core -max 420 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 420 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# REGISTER PORT
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg -max 4000 $reg_inputs
set_input_delay {*}$cfg -min 0 $reg_inputs
set_output_delay {*}$cfg -max 4000 $reg_outputs
set_output_delay {*}$cfg -min 0 $reg_outputs

# TEST PORTS
set scan_inputs [get_ports {scan_mode scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core -max 334 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 334 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# REGISTER PORT CROSSING
# Request and acknowledge cross through two-flop synchronizers, while address, write data and read
# data are held until the handshake has seen them. One clk_core period bounds the skew between the
# bits of a held word, and hold does not apply between unrelated clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# SCAN PORTS
# The scan ports' delays count from a clk_core register deep in the tree, which the crossing
# bound's -ignore_clock_latency does not take off, so a scan input at a clk_cfg flop missed that
# bound by 238 ps, and sign-off's crossing check found a scan output taken from a clk_cfg flop
# unqualified (run top-pass-4). The stitching therefore starts and ends every chain on a clk_core
# flop. A false path there instead left the crossing without a bound, which sign-off does not
# accept (run top-whole-1, u_reset_cfg.meta_q).

# RESETS
# Both reset pins are asynchronous and enter a two-flop synchronizer on their own clock. The bound
# keeps their wires short, and hold does not apply to an asynchronous pin. It is 750 ps, not a
# period, because in the test modes rst_cfg_n also reaches reg_ack, and there the port budgets
# leave 800 ps less the clock uncertainty.
set_max_delay 750 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
