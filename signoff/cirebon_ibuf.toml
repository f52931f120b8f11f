include = [
    "signoff/cirebon_ibuf.limits.toml",
    "signoff/cirebon_ibuf.common.toml",
    "signoff/cirebon_ibuf.bumps.toml",
]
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

# GOALS OF RELEASE 1.8
# Register clock gates may not cost power: no more than release 1.7's 89.4 mW for this outline.
[[goal]]
figure = "power_mw"
max = 89.4
