# CLOCK CELLS
# Every cell of the clock network is SLVT, which keeps the latest core_clk pin inside its 300 ps budget.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer BUFx16f_ASAP7_75t_SL
# A root on the east edge stands this far inside the core, clear of the edge.
set root_inset 3.0
set trunk_driver BUFx16f_ASAP7_75t_SL
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer BUFx2_ASAP7_75t_SL

# ROUTING LAYERS
# From the tree on, clock nets above the leaves, the trunk among them, run on M6 and M7. Signals keep the
# placement's layers.
set clock_layers M6-M7

# TRUNK RULE
# The kit's width table on M6 and M7 allows 0.032, 0.160 and wider, so the trunk takes 0.160 um where twice the
# minimum width is not legal. Spacing is twice the minimum.
set trunk_rule clock_trunk
set trunk_width 0.160
set trunk_spacing *2

# CLOCK WIRE ESTIMATES
# Estimates take M5's 19 ohm/um for clock wires, since the platform's average of 51 ohm/um fits only the lower
# layers.
set clock_wire_layer M5

# TREES
set sink_cluster_size 24
set sink_cluster_diameter 40
# Without a bound the tree builder spends skew on the data paths, and one placement gave the ungated tree leaves two
# levels apart (54 ps). The branch balance below evens out only the middles of the branches.
set tree_max_skew 25

# BRANCH BALANCE
set balance_tolerance 9
set balance_limit 16
set scan_balance_limit 16
# Macro clock pins are balanced to land this far ahead of the registers' middle, where the shared ungated tree put
# them before they had gates. Later pins cost hold buffers at the macros' inputs, which need 50 ps of hold.
set macro_lead 20

# REPAIR AFTER THE TREE
# Setup repair runs only where an endpoint is under the margin. On a tree that meets it, the step spends the slack
# above the margin on area and leakage, and one such round took 93 ps from the AQM stage-4 compare.
set cts_setup_margin 30
set cts_hold_margin 10
