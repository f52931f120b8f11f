# FUNCTIONAL CONSTRAINTS
# Layout times both modes in one session, so that repair sees the shift paths too. The functional file is read
# whole, and the mode pins are let free below.
source [file join [file dirname [info script]] func.sdc]

# MODE
# Both clock muxes' inputs reach the registers, and the scan flops' SI paths are timed beside their D paths.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The muxes never pass scan_clk and a functional clock together, so no path runs between them.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk mac_clk hclk}]

# SCAN PORTS
# The same budgets as in shift mode, beside the functional ones. scan_en, free here, takes the tester's budget too.
set scan_reference [at_mean_arrival scan_clk]
set shift_inputs [get_ports {scan_in* scan_en rx_* tx_credit hrst_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr*
    ahb_htrans* ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set_input_delay {*}$scan_reference -max 2000 -add_delay $shift_inputs
set_input_delay {*}$scan_reference -min 0 -add_delay $shift_inputs
set_output_delay {*}$scan_reference -max 2000 -add_delay [all_outputs]
set_output_delay {*}$scan_reference -min 0 -add_delay [all_outputs]
