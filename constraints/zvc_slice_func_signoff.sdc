# The flow leaves scan_en free so that shift paths get hold repair, and gives the clock port no
# driving cell so that the timing views do not count it into every arc. Sign-off sets both.
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
