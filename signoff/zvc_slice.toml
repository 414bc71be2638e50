include = "signoff/zvc_slice_base.toml"

# POWER
# The requirement counts 4 mW for each ROB macro at full rate, and only a shortfall against its
# Liberty power is added. The macro's clock pin takes 1.345 pJ at each edge and it leaks
# 128.9 uW, about 3.4 mW at 1.2 GHz (13.7 mW for the four in the workload, run signoff-3), so
# 0.6 mW is added to each.
[power]
macro_mw.fakeram7_64x256 = 0.6
