# Written by make handoff from constraints/shift.sdc.
# SCAN_CLK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode turns the three clock muxes to scan_clk and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
# The tester drives and samples every port on scan_clk, with a fifth of the period on each side.
set scan_reference [list -clock scan_clk -reference_pin [get_pins {u_queue_state.pendings[44]$_DFF_P_/CLK}]]
set clocked_inputs [get_ports {scan_in* rx_* tx_credit hrst_n ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans*
    ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata*}]
set_input_delay {*}$scan_reference -max 2000 $clocked_inputs
set_input_delay {*}$scan_reference -min 0 $clocked_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# ASYNCHRONOUS RESETS
# core_rst_n and mac_rst_n reach only the clear pins of the reset synchronisers, which stay out of the chains.
# The assertion is bounded to one core period, as in functional mode, and has no hold check.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {core_rst_n mac_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mac_rst_n}]
