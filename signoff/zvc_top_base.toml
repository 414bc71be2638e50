include = ["signoff/zvc_top.limits.toml", "signoff/zvc_top_bumps.toml"]
design = "design.json"
# The top's timing audit in func at SS times each of some 4,400 input ports on its own, twice,
# and each such query visits all 17,000 endpoints: about 1.1 to 1.3 s a query, 135 to 180
# minutes in all, whatever the constraints (run record "Time of the top's timing audit"). It
# did not finish within the 120 minutes that a patience of 3 allows (run top-timing-5).
patience = 6

# The chip's test clock controller makes all five scan clocks from one source with fixed phases.
related_clocks = [["scan_clk_top", "scan_clk_s0", "scan_clk_s1", "scan_clk_s2", "scan_clk_s3"]]

[vars]
slice_views = "build/zvc_slice/handoff"

[files]
synth = "build/zvc_top/synth.v"
def = "build/zvc_top/final.def"
gds = "build/zvc_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zvc_top_func.sdc", "constraints/zvc_top_func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zvc_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zvc_top_capture.sdc"]

# MACROS AND THE HARDENED SLICE
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "zvc_slice"
lef = "$slice_views/zvc_slice.lef"
gds = "$slice_views/zvc_slice.gds"
lib = { slow = "$slice_views/zvc_slice_slow.lib", typical = "$slice_views/zvc_slice_typical.lib", fast = "$slice_views/zvc_slice_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_pin_q", "u_reg_port.done_q"]
reason = "register port request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write_pin_q", "u_reg_port.addr_pin_q", "u_reg_port.wdata_pin_q", "u_regfile.rdata_q"]
reason = "access word and read data, held until the handshake has taken them through the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "outside reset pins, asserted at any time and taken through a reset synchronizer on each clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every flop's reset from the pins between clock pulses"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi*_awid", "axi*_awsize", "axi*_awburst", "axi*_arsize", "axi*_arburst"]
reason = "every write has ID 0, and every access is one or two 64-byte INCR beats, so these AXI4 fields are fixed and driven by tie cells at the top"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and the register port takes word addresses, so the two low bits of the byte address are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the floorplan, and the RTL ties scan_out low"
