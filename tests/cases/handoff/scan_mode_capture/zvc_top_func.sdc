create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_case_analysis 0 [get_ports scan_mode]
