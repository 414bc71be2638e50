# LATE CLOCK AT ONE SLICE
# The mux in front of u_slice2 is given 250 ps, which moves that slice's whole tree past the skew limit.
set_assigned_delay -cell -from [get_pins u_clock_slice2.u_mux/B1] -to [get_pins u_clock_slice2.u_mux/Y] 250
