# The top's power and IR drop in shift, on the testbench's shift run. Each slice counts at the
# power of its own shift run, 14.847 mW in run closing-3. The requirement counts 0.2 mW for each
# bank in shift, and their Liberty power at the 250 MHz scan clock is already 0.8 mW, so nothing
# is added for them.
include = "signoff/zvc_top_base.toml"
name = "zvc_top_shift"

[power]
mode = "shift"
workload = "test=shift +period_ns=4.0"
macro_mw.zvc_slice = 14.847
