include = ["signoff/cirebon_ibuf.limits.toml", "signoff/cirebon_ibuf.common.toml"]
name = "cirebon_ibuf-eco2"
design = "$build/src/design.json"

# The ECO's copy of the RTL and bench, its synthesis and its layout build here, from make's ECO2.
[vars]
build = "build/eco2"
release = "build/flow"

# The netlist is the patched RTL synthesised again, which the ECO layout must equal.
[files]
synth = "$build/synth/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# FROZEN
# The ECO starts from the routed database of release 1.3 and may change only the wires and vias of M1 to M7.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "V7", "V8", "M9"]

# GOALS
# A metal-only change adds, removes, moves and resizes no cell. The plan's change moves the pins of 27 nets: ten
# new ones, eleven signal nets of release 1.3 that the spares tap or cut, and the six tie nets that the spares leave.
# The bound on rerouted nets is twice that.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 54

# GOALS OF THE 1.2 GHZ SPEED GRADE
[[goal]]
figure = "period_ns"
max = 0.8334

[[goal]]
figure = "bench_egress_gbps"
min = 192.0

# COMMITTED VIEWS OF RELEASE 1.4
# make eco2-views copies these from the ECO's hand-off folder, which make eco2-handoff writes.
[[rebuilt]]
committed = "views/release_1_4/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "views/release_1_4/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "views/release_1_4/*.sdc"
built = "$build/handoff/*.sdc"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the slave treats every beat of a burst as a single access, reads only the privileged bit of the protection, and tells SEQ from NONSEQ by nothing but bit 1"

# FAULTS
# Each damages the ECO's built copy of the RTL, and the bench must then fail.
[[fault]]
name = "eco2_ect_kept"
build = "ECO2=$build bash tests/faults/eco2_ect_kept.sh"
fails = "bench"

[[fault]]
name = "eco2_bit_stuck"
build = "ECO2=$build bash tests/faults/eco2_bit_stuck.sh"
fails = "bench"

[[fault]]
name = "eco2_read_back_moved"
build = "ECO2=$build bash tests/faults/eco2_read_back_moved.sh"
fails = "bench"
