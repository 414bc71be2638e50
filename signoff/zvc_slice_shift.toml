# The slice's power and IR drop in shift, on the testbench's shift run. The requirement counts
# 0.2 mW for each ROB macro in shift. Its Liberty power at the 250 MHz scan clock is already
# 0.8 mW (1.345 pJ at each clock edge and 128.9 uW of leakage), so no shortfall is added.
include = "signoff/zvc_slice_base.toml"
name = "zvc_slice_shift"

[power]
mode = "shift"
workload = "test=shift +period_ns=4.0"
