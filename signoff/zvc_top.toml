include = "signoff/zvc_top_base.toml"

# Each slice counts at the power of its own func run, which its timing view does not carry and
# which already holds the ROB macros' shortfall. The banks need nothing added: the requirement
# counts 2.5 mW for each at full rate, and their Liberty power at 1.2 GHz is about 3.4 mW
# (1.345 pJ at each clock edge and 128.9 uW of leakage).
