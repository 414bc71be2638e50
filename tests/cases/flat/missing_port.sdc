# PORT THAT THE TOP LACKS
set_input_delay -clock clk_core -max 375 [get_ports npu0_st_parity]
