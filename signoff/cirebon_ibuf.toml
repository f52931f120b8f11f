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
# The kit ships no usable model of the register files and an OR-writing one of the RAM, so all three use the
# project's own.
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# POWER
# Bumps stand 43.2 um apart on each supply, VDD and VSS in alternate rows, each over one M9 strap of its net, and
# feed it at three points along the 16 um under the bump. The array ends at x = 200 um and y = 158 um, inside every
# outline that the RTL's area has given so far (at least 231 x 166 um).
[power]
sources.VDD = [
    ["M9", 16.084, 15.6], ["M9", 16.084, 21.6], ["M9", 16.084, 27.6],
    ["M9", 59.284, 15.6], ["M9", 59.284, 21.6], ["M9", 59.284, 27.6],
    ["M9", 102.484, 15.6], ["M9", 102.484, 21.6], ["M9", 102.484, 27.6],
    ["M9", 145.684, 15.6], ["M9", 145.684, 21.6], ["M9", 145.684, 27.6],
    ["M9", 188.884, 15.6], ["M9", 188.884, 21.6], ["M9", 188.884, 27.6],
    ["M9", 16.084, 58.8], ["M9", 16.084, 64.8], ["M9", 16.084, 70.8],
    ["M9", 59.284, 58.8], ["M9", 59.284, 64.8], ["M9", 59.284, 70.8],
    ["M9", 102.484, 58.8], ["M9", 102.484, 64.8], ["M9", 102.484, 70.8],
    ["M9", 145.684, 58.8], ["M9", 145.684, 64.8], ["M9", 145.684, 70.8],
    ["M9", 188.884, 58.8], ["M9", 188.884, 64.8], ["M9", 188.884, 70.8],
    ["M9", 16.084, 102.0], ["M9", 16.084, 108.0], ["M9", 16.084, 114.0],
    ["M9", 59.284, 102.0], ["M9", 59.284, 108.0], ["M9", 59.284, 114.0],
    ["M9", 102.484, 102.0], ["M9", 102.484, 108.0], ["M9", 102.484, 114.0],
    ["M9", 145.684, 102.0], ["M9", 145.684, 108.0], ["M9", 145.684, 114.0],
    ["M9", 188.884, 102.0], ["M9", 188.884, 108.0], ["M9", 188.884, 114.0],
    ["M9", 16.084, 145.2], ["M9", 16.084, 151.2], ["M9", 16.084, 157.2],
    ["M9", 59.284, 145.2], ["M9", 59.284, 151.2], ["M9", 59.284, 157.2],
    ["M9", 102.484, 145.2], ["M9", 102.484, 151.2], ["M9", 102.484, 157.2],
    ["M9", 145.684, 145.2], ["M9", 145.684, 151.2], ["M9", 145.684, 157.2],
    ["M9", 188.884, 145.2], ["M9", 188.884, 151.2], ["M9", 188.884, 157.2],
]
sources.VSS = [
    ["M9", 26.884, 37.2], ["M9", 26.884, 43.2], ["M9", 26.884, 49.2],
    ["M9", 70.084, 37.2], ["M9", 70.084, 43.2], ["M9", 70.084, 49.2],
    ["M9", 113.284, 37.2], ["M9", 113.284, 43.2], ["M9", 113.284, 49.2],
    ["M9", 156.484, 37.2], ["M9", 156.484, 43.2], ["M9", 156.484, 49.2],
    ["M9", 199.684, 37.2], ["M9", 199.684, 43.2], ["M9", 199.684, 49.2],
    ["M9", 26.884, 80.4], ["M9", 26.884, 86.4], ["M9", 26.884, 92.4],
    ["M9", 70.084, 80.4], ["M9", 70.084, 86.4], ["M9", 70.084, 92.4],
    ["M9", 113.284, 80.4], ["M9", 113.284, 86.4], ["M9", 113.284, 92.4],
    ["M9", 156.484, 80.4], ["M9", 156.484, 86.4], ["M9", 156.484, 92.4],
    ["M9", 199.684, 80.4], ["M9", 199.684, 86.4], ["M9", 199.684, 92.4],
    ["M9", 26.884, 123.6], ["M9", 26.884, 129.6], ["M9", 26.884, 135.6],
    ["M9", 70.084, 123.6], ["M9", 70.084, 129.6], ["M9", 70.084, 135.6],
    ["M9", 113.284, 123.6], ["M9", 113.284, 129.6], ["M9", 113.284, 135.6],
    ["M9", 156.484, 123.6], ["M9", 156.484, 129.6], ["M9", 156.484, 135.6],
    ["M9", 199.684, 123.6], ["M9", 199.684, 129.6], ["M9", 199.684, 135.6],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave treats every beat of a burst as a single access and ignores protection, and tells SEQ from NONSEQ by nothing but bit 1"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray_q", "u_pause.pause_q", "u_reg_bridge.answer_toggle_q", "u_reg_bridge.request_toggle_q"]
reason = "the FIFO's Gray write pointer, the level pause bits and the bridge's request and answer toggles each change one bit at a time and enter two-stage synchronisers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q", "u_core_active_hclk_sync.meta_q", "u_core_active_mac_sync.meta_q"]
reason = "core_rst_n clears its own synchroniser asynchronously and is sampled by the mac and hclk domains through synchronisers of their own"

[[crossing]]
scheme = "reset"
from = ["mac_rst_n"]
to = ["u_mac_reset_sync.meta_q", "u_mac_reset_sync.sync_q", "u_mac_active_sync.meta_q"]
reason = "mac_rst_n clears its own synchroniser asynchronously and is sampled by the core domain through a synchroniser"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_hrst_sync.meta_q"]
reason = "hrst_n, synchronous to hclk, reaches the core half of the bridge through a synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write_q", "u_reg_bridge.held_data_q", "u_reg_bridge.held_address_q"]
reason = "the access is held in hclk from before the request toggles until its answer returns, and the core half loads it only after the synchronised toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer_data_q"]
reason = "the read word is held in core_clk from before the answer toggles until the next request, and the slave loads it only after the synchronised toggle"

[[crossing]]
scheme = "other"
from = ["u_core_active_hclk_sync.sync_q", "u_ingress_fifo.rx_data_q"]
to = ["scan_out"]
reason = "the last flops of the hclk and mac_clk chains drive scan_out, which carries data only in shift mode, where every register runs on scan_clk"
