# The slice's power and IR drop in shift, on the testbench's shift run. The requirement counts
# 0.2 mW for each ROB macro in shift, which is added to its Liberty power.
include = "signoff/zvc_slice.toml"
name = "zvc_slice_shift"

[power]
mode = "shift"
workload = "test=shift +period_ns=4.0"
macro_mw.fakeram7_64x256 = 0.2
