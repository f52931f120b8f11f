# GLOBAL PLACEMENT
set place_density 0.62
set place_pad 1

# SCAN
set scan_domains {core_clk mac_clk hclk}
# Each chain's clock domain by index. The functional constraints give scan_out[14] to mac_clk, scan_out[15] to hclk
# and the rest to core_clk, and the counts follow the domains' flop counts.
set scan_chain_domains [concat [lrepeat 14 core_clk] mac_clk hclk]

# REPAIR
# DFFHQx4 and DFFLQx4 have no scan twin, and only the instantiated clock gates are wanted. The thin xp cells crowd
# the pins. SLVT stays free for repair, whose share is reported after placement.
set dont_use_cells {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Setup repair aims 40 ps past zero here, 30 after the tree and the global routes and 25 in the ECO, so that the
# later estimates and sign-off's own extraction do not take the margin.
set setup_margin 40
set max_wire_length 200

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7, under the M8 and M9 supply grid.
set signal_layers M2-M7
set clock_layers M4-M7

# PORTS
set port_buffer BUFx4_ASAP7_75t_R
