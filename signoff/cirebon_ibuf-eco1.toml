include = ["signoff/cirebon_ibuf.limits.toml", "signoff/cirebon_ibuf.common.toml"]
name = "cirebon_ibuf-eco1"
design = "$build/src/design.json"

# The ECO's copy of the RTL and bench, its synthesis and its layout build here, from make's ECO1.
[vars]
build = "build/eco1"
release = "build/flow"

# The netlist is the patched RTL synthesised again, which the ECO layout must equal.
[files]
synth = "$build/synth/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# FROZEN
# The ECO starts from the routed database of release 1.0 and may only add its own cells and wires.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# GOALS
# The patch needs three cells (the port buffer of ahb_hprot[1], an inverter on the buffered ahb_hwrite and an OA21
# gate on the buffered ahb_hsize[1]) and six nets (three new ones, and the buffered size bit, the buffered write
# bit and the port net of ahb_hprot[1], whose pins change). The bounds are twice that.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# COMMITTED VIEWS OF RELEASE 1.1
# make eco1-views copies these from the ECO's hand-off folder, which make eco1-handoff writes.
[[rebuilt]]
committed = "views/release_1_1/*.lef"
built = "$build/handoff/*.lef"

[[rebuilt]]
committed = "views/release_1_1/*.lib"
built = "$build/handoff/*.lib"

[[rebuilt]]
committed = "views/release_1_1/*.sdc"
built = "$build/handoff/*.sdc"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot[0]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]"]
reason = "the slave treats every beat of a burst as a single access, reads only the privileged bit of the protection, and tells SEQ from NONSEQ by nothing but bit 1"

# FAULTS
# Each damages the ECO's built copy of the RTL, and the bench must then fail.
[[fault]]
name = "eco1_refusal_dropped"
build = "bash tests/faults/eco1_refusal_dropped.sh"
fails = "bench"

[[fault]]
name = "eco1_privilege_bit_swapped"
build = "bash tests/faults/eco1_privilege_bit_swapped.sh"
fails = "bench"
