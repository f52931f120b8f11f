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
# A checkerboard of 16 um microbumps at a 27 um pitch, 24 on each supply, starts over the FIFO column at (10.8, 13.5)
# um. Each bump feeds every M9 strap of its net that lies under it, at its middle and both ends. The points below are
# written by flow/bump_sources.tcl from the floorplan database.
[power]
# Power over the workload's measured window, without its start-up, credit hold, drain and final reads.
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [
    ["M9", 6.240, 6.500], ["M9", 6.240, 13.500], ["M9", 6.240, 20.500],
    ["M9", 12.240, 6.500], ["M9", 12.240, 13.500], ["M9", 12.240, 20.500],
    ["M9", 60.240, 6.500], ["M9", 60.240, 13.500], ["M9", 60.240, 20.500],
    ["M9", 66.240, 6.500], ["M9", 66.240, 13.500], ["M9", 66.240, 20.500],
    ["M9", 114.240, 6.500], ["M9", 114.240, 13.500], ["M9", 114.240, 20.500],
    ["M9", 120.240, 6.500], ["M9", 120.240, 13.500], ["M9", 120.240, 20.500],
    ["M9", 168.240, 6.500], ["M9", 168.240, 13.500], ["M9", 168.240, 20.500],
    ["M9", 174.240, 6.500], ["M9", 174.240, 13.500], ["M9", 174.240, 20.500],
    ["M9", 36.240, 33.500], ["M9", 36.240, 40.500], ["M9", 36.240, 47.500],
    ["M9", 42.240, 33.500], ["M9", 42.240, 40.500], ["M9", 42.240, 47.500],
    ["M9", 90.240, 33.500], ["M9", 90.240, 40.500], ["M9", 90.240, 47.500],
    ["M9", 96.240, 33.500], ["M9", 96.240, 40.500], ["M9", 96.240, 47.500],
    ["M9", 144.240, 33.500], ["M9", 144.240, 40.500], ["M9", 144.240, 47.500],
    ["M9", 150.240, 33.500], ["M9", 150.240, 40.500], ["M9", 150.240, 47.500],
    ["M9", 198.240, 33.500], ["M9", 198.240, 40.500], ["M9", 198.240, 47.500],
    ["M9", 204.240, 33.500], ["M9", 204.240, 40.500], ["M9", 204.240, 47.500],
    ["M9", 6.240, 60.500], ["M9", 6.240, 67.500], ["M9", 6.240, 74.500],
    ["M9", 12.240, 60.500], ["M9", 12.240, 67.500], ["M9", 12.240, 74.500],
    ["M9", 60.240, 60.500], ["M9", 60.240, 67.500], ["M9", 60.240, 74.500],
    ["M9", 66.240, 60.500], ["M9", 66.240, 67.500], ["M9", 66.240, 74.500],
    ["M9", 114.240, 60.500], ["M9", 114.240, 67.500], ["M9", 114.240, 74.500],
    ["M9", 120.240, 60.500], ["M9", 120.240, 67.500], ["M9", 120.240, 74.500],
    ["M9", 168.240, 60.500], ["M9", 168.240, 67.500], ["M9", 168.240, 74.500],
    ["M9", 174.240, 60.500], ["M9", 174.240, 67.500], ["M9", 174.240, 74.500],
    ["M9", 36.240, 87.500], ["M9", 36.240, 94.500], ["M9", 36.240, 101.500],
    ["M9", 42.240, 87.500], ["M9", 42.240, 94.500], ["M9", 42.240, 101.500],
    ["M9", 90.240, 87.500], ["M9", 90.240, 94.500], ["M9", 90.240, 101.500],
    ["M9", 96.240, 87.500], ["M9", 96.240, 94.500], ["M9", 96.240, 101.500],
    ["M9", 144.240, 87.500], ["M9", 144.240, 94.500], ["M9", 144.240, 101.500],
    ["M9", 150.240, 87.500], ["M9", 150.240, 94.500], ["M9", 150.240, 101.500],
    ["M9", 198.240, 87.500], ["M9", 198.240, 94.500], ["M9", 198.240, 101.500],
    ["M9", 204.240, 87.500], ["M9", 204.240, 94.500], ["M9", 204.240, 101.500],
    ["M9", 6.240, 114.500], ["M9", 6.240, 121.500], ["M9", 6.240, 128.500],
    ["M9", 12.240, 114.500], ["M9", 12.240, 121.500], ["M9", 12.240, 128.500],
    ["M9", 60.240, 114.500], ["M9", 60.240, 121.500], ["M9", 60.240, 128.500],
    ["M9", 66.240, 114.500], ["M9", 66.240, 121.500], ["M9", 66.240, 128.500],
    ["M9", 114.240, 114.500], ["M9", 114.240, 121.500], ["M9", 114.240, 128.500],
    ["M9", 120.240, 114.500], ["M9", 120.240, 121.500], ["M9", 120.240, 128.500],
    ["M9", 168.240, 114.500], ["M9", 168.240, 121.500], ["M9", 168.240, 128.500],
    ["M9", 174.240, 114.500], ["M9", 174.240, 121.500], ["M9", 174.240, 128.500],
    ["M9", 36.240, 141.500], ["M9", 36.240, 148.500], ["M9", 36.240, 155.500],
    ["M9", 42.240, 141.500], ["M9", 42.240, 148.500], ["M9", 42.240, 155.500],
    ["M9", 90.240, 141.500], ["M9", 90.240, 148.500], ["M9", 90.240, 155.500],
    ["M9", 96.240, 141.500], ["M9", 96.240, 148.500], ["M9", 96.240, 155.500],
    ["M9", 144.240, 141.500], ["M9", 144.240, 148.500], ["M9", 144.240, 155.500],
    ["M9", 150.240, 141.500], ["M9", 150.240, 148.500], ["M9", 150.240, 155.500],
    ["M9", 198.240, 141.500], ["M9", 198.240, 148.500], ["M9", 198.240, 155.500],
    ["M9", 204.240, 141.500], ["M9", 204.240, 148.500], ["M9", 204.240, 155.500],
]
sources.VSS = [
    ["M9", 33.240, 6.500], ["M9", 33.240, 13.500], ["M9", 33.240, 20.500],
    ["M9", 39.240, 6.500], ["M9", 39.240, 13.500], ["M9", 39.240, 20.500],
    ["M9", 87.240, 6.500], ["M9", 87.240, 13.500], ["M9", 87.240, 20.500],
    ["M9", 93.240, 6.500], ["M9", 93.240, 13.500], ["M9", 93.240, 20.500],
    ["M9", 141.240, 6.500], ["M9", 141.240, 13.500], ["M9", 141.240, 20.500],
    ["M9", 147.240, 6.500], ["M9", 147.240, 13.500], ["M9", 147.240, 20.500],
    ["M9", 195.240, 6.500], ["M9", 195.240, 13.500], ["M9", 195.240, 20.500],
    ["M9", 201.240, 6.500], ["M9", 201.240, 13.500], ["M9", 201.240, 20.500],
    ["M9", 9.240, 33.500], ["M9", 9.240, 40.500], ["M9", 9.240, 47.500],
    ["M9", 15.240, 33.500], ["M9", 15.240, 40.500], ["M9", 15.240, 47.500],
    ["M9", 63.240, 33.500], ["M9", 63.240, 40.500], ["M9", 63.240, 47.500],
    ["M9", 69.240, 33.500], ["M9", 69.240, 40.500], ["M9", 69.240, 47.500],
    ["M9", 117.240, 33.500], ["M9", 117.240, 40.500], ["M9", 117.240, 47.500],
    ["M9", 123.240, 33.500], ["M9", 123.240, 40.500], ["M9", 123.240, 47.500],
    ["M9", 171.240, 33.500], ["M9", 171.240, 40.500], ["M9", 171.240, 47.500],
    ["M9", 177.240, 33.500], ["M9", 177.240, 40.500], ["M9", 177.240, 47.500],
    ["M9", 33.240, 60.500], ["M9", 33.240, 67.500], ["M9", 33.240, 74.500],
    ["M9", 39.240, 60.500], ["M9", 39.240, 67.500], ["M9", 39.240, 74.500],
    ["M9", 87.240, 60.500], ["M9", 87.240, 67.500], ["M9", 87.240, 74.500],
    ["M9", 93.240, 60.500], ["M9", 93.240, 67.500], ["M9", 93.240, 74.500],
    ["M9", 141.240, 60.500], ["M9", 141.240, 67.500], ["M9", 141.240, 74.500],
    ["M9", 147.240, 60.500], ["M9", 147.240, 67.500], ["M9", 147.240, 74.500],
    ["M9", 195.240, 60.500], ["M9", 195.240, 67.500], ["M9", 195.240, 74.500],
    ["M9", 201.240, 60.500], ["M9", 201.240, 67.500], ["M9", 201.240, 74.500],
    ["M9", 9.240, 87.500], ["M9", 9.240, 94.500], ["M9", 9.240, 101.500],
    ["M9", 15.240, 87.500], ["M9", 15.240, 94.500], ["M9", 15.240, 101.500],
    ["M9", 63.240, 87.500], ["M9", 63.240, 94.500], ["M9", 63.240, 101.500],
    ["M9", 69.240, 87.500], ["M9", 69.240, 94.500], ["M9", 69.240, 101.500],
    ["M9", 117.240, 87.500], ["M9", 117.240, 94.500], ["M9", 117.240, 101.500],
    ["M9", 123.240, 87.500], ["M9", 123.240, 94.500], ["M9", 123.240, 101.500],
    ["M9", 171.240, 87.500], ["M9", 171.240, 94.500], ["M9", 171.240, 101.500],
    ["M9", 177.240, 87.500], ["M9", 177.240, 94.500], ["M9", 177.240, 101.500],
    ["M9", 33.240, 114.500], ["M9", 33.240, 121.500], ["M9", 33.240, 128.500],
    ["M9", 39.240, 114.500], ["M9", 39.240, 121.500], ["M9", 39.240, 128.500],
    ["M9", 87.240, 114.500], ["M9", 87.240, 121.500], ["M9", 87.240, 128.500],
    ["M9", 93.240, 114.500], ["M9", 93.240, 121.500], ["M9", 93.240, 128.500],
    ["M9", 141.240, 114.500], ["M9", 141.240, 121.500], ["M9", 141.240, 128.500],
    ["M9", 147.240, 114.500], ["M9", 147.240, 121.500], ["M9", 147.240, 128.500],
    ["M9", 195.240, 114.500], ["M9", 195.240, 121.500], ["M9", 195.240, 128.500],
    ["M9", 201.240, 114.500], ["M9", 201.240, 121.500], ["M9", 201.240, 128.500],
    ["M9", 9.240, 141.500], ["M9", 9.240, 148.500], ["M9", 9.240, 155.500],
    ["M9", 15.240, 141.500], ["M9", 15.240, 148.500], ["M9", 15.240, 155.500],
    ["M9", 63.240, 141.500], ["M9", 63.240, 148.500], ["M9", 63.240, 155.500],
    ["M9", 69.240, 141.500], ["M9", 69.240, 148.500], ["M9", 69.240, 155.500],
    ["M9", 117.240, 141.500], ["M9", 117.240, 148.500], ["M9", 117.240, 155.500],
    ["M9", 123.240, 141.500], ["M9", 123.240, 148.500], ["M9", 123.240, 155.500],
    ["M9", 171.240, 141.500], ["M9", 171.240, 148.500], ["M9", 171.240, 155.500],
    ["M9", 177.240, 141.500], ["M9", 177.240, 148.500], ["M9", 177.240, 155.500],
]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray_q", "u_pause.pause_q", "u_reg_bridge.answer_toggle_q", "u_reg_bridge.request_toggle_q"]
reason = "the FIFO's Gray write pointer, the level pause bits and the bridge's request and answer toggles each change one bit at a time and enter two-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_qm.clock_gate_off"]
reason = "CONTROL.clock_gate_off, a configuration bit written by software, reaches the FIFO's mac_clk write gate through a two-stage synchroniser"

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
