# Written by make handoff from constraints/func.sdc.
# CORE_CLK
# The 1.2 GHz speed grade: 833.3 ps at SS. Setup uncertainty stays at the specification's floor of 30 ps, which is
# above 3% of this period (25 ps).
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MAC_CLK
create_clock -name mac_clk -period 1066.667 [get_ports mac_clk]
set_clock_uncertainty -setup 32 [get_clocks mac_clk]
set_clock_uncertainty -hold 8 [get_clocks mac_clk]

# HCLK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# MODE
# Functional mode holds the clock muxes on the functional clocks and the scan flops on their data pins.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
foreach macro {fakeram7_256x256 fakeregfile_32x46 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the clock arrival at a reference register, the one nearest the mean
# arrival of its clock at SS on the final layout.

# WEST INTERFACE
set mac_reference [list -clock mac_clk -reference_pin [get_pins {u_ingress_fifo.rx_data_q[178]$_DFF_P_/CLK}]]
set rx_inputs [get_ports {rx_valid rx_sop rx_eop rx_ect rx_data* rx_bytes* rx_port* rx_prio*}]
set_input_delay {*}$mac_reference -max 580 $rx_inputs
set_input_delay {*}$mac_reference -min 0 $rx_inputs
set_output_delay {*}$mac_reference -max 510 [get_ports pause_req*]
set_output_delay {*}$mac_reference -min 0 [get_ports pause_req*]

# EAST INTERFACE
# The chip's side keeps 500 ps of the cycle at any core period, which leaves the block 333.3 ps at 833.3 ps.
set core_reference [list -clock core_clk -reference_pin [get_pins {u_free_map0.bitmap[149]$_SDFF_PP1_/CLK}]]
set tx_outputs [get_ports {tx_valid tx_sop tx_eop tx_ce tx_data* tx_bytes* tx_port* tx_prio*}]
set_output_delay {*}$core_reference -max 500 $tx_outputs
set_output_delay {*}$core_reference -min 0 $tx_outputs
set_input_delay {*}$core_reference -max 500 [get_ports tx_credit]
set_input_delay {*}$core_reference -min 0 [get_ports tx_credit]

# NORTH INTERFACE
# hrst_n is released synchronously to hclk, so it takes the AHB budget.
set ahb_reference [list -clock hclk -reference_pin [get_pins {u_reg_bridge.held_data_q[23]$_DFF_P_/CLK}]]
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* hrst_n}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$ahb_reference -max 1375 $ahb_inputs
set_input_delay {*}$ahb_reference -min 0 $ahb_inputs
set_output_delay {*}$ahb_reference -max 1375 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0 $ahb_outputs

# SCAN PORTS
# The chains do not shift in functional mode, but the last flop of each chain drives its scan_out, so every scan
# port is timed on the clock of its own chain. Chains 0 to 13 run on core_clk, chain 14 on mac_clk and chain 15 on
# hclk, as the layout stitches them.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max 500 [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max 500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$mac_reference -max 500 [get_ports {scan_in[14]}]
set_input_delay {*}$mac_reference -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$mac_reference -max 500 [get_ports {scan_out[14]}]
set_output_delay {*}$mac_reference -min 0 [get_ports {scan_out[14]}]
set_input_delay {*}$ahb_reference -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_reference -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_reference -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS
# core_rst_n and mac_rst_n reach only the clear pins of their reset synchronisers, which take the release into the
# clock domain. The assertion is bounded to one core period instead of a clocked budget, and has no hold check.
# The bound follows the core period, 833.3 ps at the speed grade.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]

# CROSSINGS
# Every path between core_clk, mac_clk and hclk ends in a two-stage synchroniser, the Gray-coded FIFO pointers or
# the toggle bridge's held data. Each is bounded to the shorter period of the pair, independent of the clock trees,
# and the hold check between asynchronous clocks is meaningless. core_clk's 833.3 ps is now the shorter period of
# both pairs (mac_clk 1066.7 ps, hclk 2500 ps), so every bound below is one core period.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# hrst_n also enters a core_clk synchroniser. It leaves the fabric on hclk with the AHB budget, so its bound counts
# one hclk period from that edge in place of the core period above.
set_max_delay 2500 -ignore_clock_latency -from [get_ports hrst_n] -to [get_clocks core_clk]
