include = "signoff/cirebon_ibuf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# hrst_n is released synchronously to hclk and takes the AHB budget.
[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 1.375]

# The scan ports keep a core_clk budget in functional mode, where the chains do not shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The tester drives and samples every port on scan_clk, with a fifth of the period on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_32x46"

[[macro]]
name = "fakeregfile_128x64"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"
