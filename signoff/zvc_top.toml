include = "signoff/zvc_top_base.toml"

# Each slice counts at the power of its own workload run (58.2 mW, run signoff-2), which its
# timing view does not carry.
[power]
macro_mw.zvc_slice = 58.2
