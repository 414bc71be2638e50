# CLOCK
create_clock -name clk_core -period 833 [get_ports clk]

source [file join [file dirname [info script]] zvc_slice_env.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# A top input reaches a slice register through the top's clock tree of some 400 ps as well as the
# slice's, and its delay counts from a register at the top, so the 5% derates act on both trees
# with no credit for their common part. That took about 40 ps more at SS than the slice's own tree
# does, and some 20 ps more hold at FF. The NPU and AXI4 inputs therefore arrive 30 ps later and
# 20 ps earlier here than the top's budget, its port buffer and wire and the offset between the
# levels give, which leaves the top 10 ps of its wire for setup. With 435 and -5 ps, the top had
# to put delay ahead of npu0_st_valid for hold, which then missed setup on the slice's long path
# behind it (run top-pass-3).
set top_hold -25

# NPU STREAMS
set npu_inputs [get_ports -filter "direction == input" npu_*]
set npu_outputs [get_ports -filter "direction == output" npu_*]
set_input_delay {*}$core -max 465 $npu_inputs
set_input_delay {*}$core -min $top_hold $npu_inputs
set_output_delay {*}$core -max 435 $npu_outputs
set_output_delay {*}$core -min -5 $npu_outputs

# AXI4 MANAGER
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 510 $axi_inputs
set_input_delay {*}$core -min $top_hold $axi_inputs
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
