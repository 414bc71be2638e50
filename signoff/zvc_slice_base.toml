include = "signoff/zvc_slice.limits.toml"
design = "designs/zvc_slice.json"

[files]
synth = "build/zvc_slice/synth.v"
def = "build/zvc_slice/final.def"
gds = "build/zvc_slice/final.gds"

# PORT BUDGETS
# The top's budgets plus its port buffer and wire (40 ps) and the clock offset between the levels
# (20 ps). Ports between the levels share the cycle with the top, and rst_n also gates the outputs.
# NPU and AXI4 inputs take 30 ps more and 20 ps less for the OCV of the top's clock tree.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["npu_*"]
modes = ["func"]
input_ns = [-0.025, 0.465]
output_ns = [-0.005, 0.435]
against = "mean"

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [-0.025, 0.510]
output_ns = [-0.005, 0.480]
against = "mean"

[[timing.port]]
name = ["tbl_*", "cfg_*", "bist_*"]
modes = ["func"]
input_ns = [-0.005, 0.433]
output_ns = [-0.005, 0.433]
against = "mean"

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.005, 0.250]
against = "mean"

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.005, 0.394]
output_ns = [-0.005, 0.394]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [-0.005, 1.660]
output_ns = [-0.005, 1.660]
against = "mean"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zvc_slice_func.sdc", "constraints/zvc_slice_func_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zvc_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/zvc_slice_capture.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The slice is tested where it stands in the top's testbench, whose table banks need their model.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["axi_bid", "cfg_base[0]", "cfg_base[1]", "cfg_base[2]", "cfg_base[3]", "cfg_base[4]", "cfg_base[5]", "cfg_base[6]", "npu_st_last"]
reason = "every write has ID 0, so BID is not needed. Lines are 128-byte aligned, so the base takes address bits 39:7 only. The slice counts the two beats of a store itself, and the interface leaves a misplaced st_last undefined"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after the floorplan, and the RTL ties scan_out low"
