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
# Each outline's bump array is in a file of its own, which its configuration includes.
[power]
# Power over the workload's measured window, without its start-up, credit hold, drain and final reads.
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the slave treats every beat of a burst as a single access, reads only the privileged bit of the protection, and tells SEQ from NONSEQ by nothing but bit 1"

# FAULTS
# Each damages the sign-off's copy of the RTL, and the bench must then fail: the first two in the refusal of
# user-mode writes, the next three in CONTROL's ecn_off bit, and the last in a macro clock gate's enable.
[[fault]]
name = "eco1_refusal_dropped"
build = "bash tests/faults/eco1_refusal_dropped.sh"
fails = "bench"

[[fault]]
name = "eco1_privilege_bit_swapped"
build = "bash tests/faults/eco1_privilege_bit_swapped.sh"
fails = "bench"

[[fault]]
name = "ecn_off_ect_kept"
build = "bash tests/faults/ecn_off_ect_kept.sh"
fails = "bench"

[[fault]]
name = "ecn_off_bit_stuck"
build = "bash tests/faults/ecn_off_bit_stuck.sh"
fails = "bench"

[[fault]]
name = "ecn_off_read_back_moved"
build = "bash tests/faults/ecn_off_read_back_moved.sh"
fails = "bench"

[[fault]]
name = "macro_gate_misses_write"
build = "bash tests/faults/macro_gate_misses_write.sh"
fails = "bench"

# GOALS OF THE 1.2 GHZ SPEED GRADE
# The locked limits keep 1.0 ns as the longest core period and 160 Gb/s as the floor of the workload's egress; the
# speed grade asks for core_clk at 833.3 ps and the egress that five cells in eight of its cycles give.
[[goal]]
figure = "period_ns"
max = 0.8334

[[goal]]
figure = "bench_egress_gbps"
min = 192.0

# GOALS OF RELEASE 1.5
# Power over the same workload at least 13.5% below release 1.4's 121.5 mW.
[[goal]]
figure = "power_mw"
max = 105.0

# GOALS OF RELEASE 1.7
# Area recovered from release 1.6's 8,228.6 and 8,263.3 um2, which replaces release 1.5's bound of 8,301 um2, with
# setup and hold margins kept for the SRAMs' typical-only views. Release 1.11 raises the area goal from 7,900 to
# 8,375 um2 for the carry-over of QUANTUM writes, which ends within the answer's bound and which the area census puts
# at 8,358.3 um2 (wide) and 8,372.7 um2 (tall) against release 1.10's 7,864.2 and 7,889.4 um2.
[[goal]]
figure = "cell_area_um2"
max = 8375.0

[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005
