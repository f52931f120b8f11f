kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2                      # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

[power.macro_mw]                     # analysis estimates per macro instance
fakeram7_256x256 = 6.0
fakeregfile_128x64 = 1.5
fakeregfile_32x46 = 1.0

# CLOCKS
# setup uncertainty 3% of the period, hold uncertainty 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 1.0667                   # 937.5 MHz
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS
# west: cells in on mac_clk
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.58]

# west: pause requests out on mac_clk
[[timing.port]]
name = "pause_req*"
modes = ["func"]
output_ns = [0.0, 0.51]

# east: cells out and credits in on core_clk
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# north: AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

# THROUGHPUT
# forwarded rate in the workload run, pipeline taking five cells in eight cycles
[[goal]]
figure = "bench_egress_gbps"
min = 160.0

# OUTLINE
# fixed at RTL freeze: die 231.12 x 166.32 um from 54% starting utilization at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 38440.0
