# GLOBAL PLACEMENT
set place_density 0.62
set place_pad 1

# SCAN
set scan_domains {core_clk mac_clk hclk}
# Each chain's clock domain by index. The functional constraints give scan_out[14] to mac_clk, scan_out[15] to hclk
# and the rest to core_clk, and the counts follow the domains' flop counts.
set scan_chain_domains [concat [lrepeat 14 core_clk] mac_clk hclk]

# SPARE CELLS
# Clusters on a grid over the standard-cell area, placed after the first global placement. A 17 um pitch keeps every
# point of the rows within 18 um of Manhattan route of a cluster's centre, with room for the clusters that move off
# the FIFO halos and for legalisation.
set spare_pitch 17.0
set spare_reach 18.0
set spare_cluster {
    nand2 NAND2x2_ASAP7_75t_R 2
    nor2 NOR2x2_ASAP7_75t_R 2
    inv INVx2_ASAP7_75t_R 3
    and2 AND2x2_ASAP7_75t_R 1
    or2 OR2x2_ASAP7_75t_R 1
    xor2 XOR2x2_ASAP7_75t_R 1
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    ao22 AO22x2_ASAP7_75t_R 1
    buf BUFx2_ASAP7_75t_R 1
    flop SDFHx2_ASAP7_75t_R 2
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}
# Inputs that take the cluster's TIEHI; every other input, and each flop's D, takes its TIELO.
set spare_tied_high {nand2 and2 ao22}

# REPAIR
# DFFHQx4 and DFFLQx4 have no scan twin, and only the instantiated clock gates are wanted. The thin xp cells crowd
# the pins. SLVT stays free for repair, whose share is reported after placement.
set dont_use_cells {*DFFHQx4* *DFFLQx4* *ICG* *x1p*_ASAP7* *xp*_ASAP7*}
# Setup repair aims 30 ps past zero here, after the tree and on the global routes, and 25 in the ECO, so that the
# later estimates and sign-off's own extraction do not take the margin. At 40 ps here the layout ended 19 um2
# larger for slack that the sizing recovery then gave back, and at 25 ps the later stages repaired more.
set setup_margin 30
set max_wire_length 200

# ROUTING LAYERS
# Signals and clocks stay on M2 to M7, under the M8 and M9 supply grid.
set signal_layers M2-M7
set clock_layers M4-M7

# PORTS
set port_buffer BUFx4_ASAP7_75t_R
