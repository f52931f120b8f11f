include = ["signoff/cirebon_ibuf.limits.toml", "signoff/cirebon_ibuf.common.toml"]
design = "design.json"

# The build folder of make's BUILD, which a trial layout can change with -D build=FOLDER.
[vars]
build = "build/flow"

[files]
synth = "$build/synth/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# COMMITTED VIEWS
# make views copies these from the hand-off folder, which make handoff writes before each sign-off run.
[[rebuilt]]
committed = "views/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "$build/handoff/*.sdc"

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
# Power over the same workload at least 13.5% below release 1.4's 121.5 mW, in no more cell area than release 1.3's.
[[goal]]
figure = "power_mw"
max = 105.0

[[goal]]
figure = "cell_area_um2"
max = 8301.0
