include = [
    "signoff/cirebon_ibuf.limits.toml",
    "signoff/cirebon_ibuf.common.toml",
    "signoff/cirebon_ibuf_tall.bumps.toml",
]
design = "design.json"

# The tall outline's build folder, which a trial layout can change with -D build=FOLDER.
[vars]
build = "build/flow_tall"

[files]
synth = "$build/synth/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# COMMITTED VIEWS
# make views OUTLINE=tall copies the views under the cell name cirebon_ibuf_tall from the hand-off folder, which
# make handoff writes before each sign-off run.
[[rebuilt]]
committed = "views/tall/*.lef"
built = "$build/handoff/cirebon_ibuf_tall.lef"

[[rebuilt]]
committed = "views/tall/*.lib"
built = "$build/handoff/cirebon_ibuf_tall_*.lib"

[[rebuilt]]
committed = "views/tall/*.sdc"
built = "$build/handoff/cirebon_ibuf_tall_*.sdc"

# GOALS OF RELEASE 1.8
# Register clock gates may not cost power: no more than release 1.7's 90.1 mW for this outline.
[[goal]]
figure = "power_mw"
max = 90.1
