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

# A register gate drives 10 to 22 flops with no buffer. The wrapper's ICGx2 took 47 to 63 ps there at SS and put
# the tall outline's latest flop at 358 ps in the estimate after the tree; ICGx3 gave 329 ps, ICGx4 334 ps.
set register_gate_cell ICGx3_ASAP7_75t_SL
# Flops of a register gate stay within this distance of their median, in um.
set register_gate_reach 40

# CLOCK WIRE ESTIMATES
# Estimates take M5's 19 ohm/um for clock wires, since the platform's average of 51 ohm/um fits only the lower
# layers.
set clock_wire_layer M5

# TREES
set sink_cluster_size 24
set sink_cluster_diameter 40
# Without a bound the tree builder spends skew on the data paths, and one placement gave the ungated tree leaves two
# levels apart (54 ps). The branch balance below evens out only the latest arrivals of the branches.
set tree_max_skew 25

# BRANCH BALANCE
# A delay buffer adds 15 to 23 ps, so a branch within 12 ps of the target takes none, which would overshoot it.
set balance_tolerance 12
# A register branch takes one only when it lies 20 ps early or more (24 ps in the first round), so that it does not
# end over the latest branch, which sets the latest core_clk pin: 19.3 ps early, the queue manager's branch of the
# wide outline took one and ended 4.9 ps over the counters' branch, at 350.9 ps against the target of 350 ps.
set branch_tolerance 20
set branch_first_tolerance 24
set balance_limit 16
set scan_balance_limit 16
# Macro clock pins are balanced to land this far ahead of the registers' middle, where the shared ungated tree put
# them before they had gates. Later pins cost hold buffers at the macros' inputs, which need 50 ps of hold.
set macro_lead 20
# The FIFO's write pins and the banks' inputs check 50 ps of hold against data that their own domain's registers
# launch. Their branches land further ahead, within the skew limit that counts the SRAM pins, so that these paths need
# no padding.
set macro_port_leads {fifo_write 60 bank0 40 bank1 40 bank2 40 bank3 40}

# REPAIR AFTER THE TREE
# Setup repair runs only where an endpoint is under the margin. On a tree that meets it, the step spends the slack
# above the margin on area and leakage, and one such round took 93 ps from the AQM stage-4 compare.
set cts_setup_margin 30
# Hold is padded here only where it misses by more than 25 ps. The routed ECO pads the rest on extracted wires, which
# took 75 fewer cells than padding all of it here in one trial.
set cts_hold_margin -25

# HOLD CELLS
# Hold repair pads with the kit's largest hold buffer first, which gives the most delay per um2 (35 ps at FF in
# 0.102 um2, against 13 ps in 0.058 for the smallest), so that one cell serves where it suffices. The ends that it
# leaves for want of setup slack take the smaller hold cells, and on the routed layout each HB4 then takes the
# smallest hold cell that keeps the shrink margin of flow/settings/route.tcl.
set hold_cells {HB4xp67_ASAP7_75t_R}
set fine_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
