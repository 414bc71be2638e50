# The top's power and IR drop in shift, on the testbench's shift run. Each slice counts at its own
# shift-mode power (15.6 mW, run slice-shift-ir), and each bank at the requirement's 0.2 mW on
# top of its Liberty power.
include = "signoff/zvc_top_base.toml"
name = "zvc_top_shift"

[power]
mode = "shift"
workload = "test=shift +period_ns=4.0"
macro_mw.zvc_slice = 15.6
macro_mw.fakeram_256x64 = 0.2
