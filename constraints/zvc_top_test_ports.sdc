source /opt/signoff/sdc.tcl

proc level_budget {clock inputs outputs} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max 1600 $inputs
    set_input_delay {*}$reference -min 0 $inputs
    set_output_delay {*}$reference -max 1600 $outputs
    set_output_delay {*}$reference -min 0 $outputs
}

# SLICE PORTS
foreach slice {0 1 2 3} {
    set scan_in {}
    set scan_out {}
    for {set chain [expr {8 + 8 * $slice}]} {$chain < 16 + 8 * $slice} {incr chain} {
        lappend scan_in "scan_in\[$chain\]"
        lappend scan_out "scan_out\[$chain\]"
    }
    set inputs [get_ports -filter "direction == input" [list npu${slice}_* axi${slice}_* {*}$scan_in]]
    set outputs [get_ports -filter "direction == output" [list npu${slice}_* axi${slice}_* {*}$scan_out]]
    level_budget scan_clk_s$slice $inputs $outputs
}

# TOP PORTS
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
}
set inputs [get_ports -filter "direction == input" [list reg_* rst_* clk_core clk_cfg scan_mode scan_en {*}$scan_in]]
set outputs [get_ports -filter "direction == output" [list reg_* {*}$scan_out]]
level_budget scan_clk_top $inputs $outputs
