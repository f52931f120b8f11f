name,figure,value
cirebon_ibuf,bench_backlog_cycles_per_512_cells,512
cirebon_ibuf,bench_egress_gbps,160
cirebon_ibuf,bench_jumbo_gbps_limit_128,160
cirebon_ibuf,bench_jumbo_gbps_limit_256,160
cirebon_ibuf,bench_jumbo_gbps_limit_32,160
cirebon_ibuf,bench_limit_128_from_ns,6354
cirebon_ibuf,bench_limit_128_to_ns,7858
cirebon_ibuf,bench_limit_256_from_ns,9842
cirebon_ibuf,bench_limit_256_to_ns,11346
cirebon_ibuf,bench_limit_32_from_ns,2866
cirebon_ibuf,bench_limit_32_to_ns,4370
cirebon_ibuf,bench_steady_from_ns,2090
cirebon_ibuf,bench_steady_to_ns,5098
cirebon_ibuf,cell_area_um2,8109.19
cirebon_ibuf,core_area_um2,36741.6
cirebon_ibuf,die_area_um2,38439.9
cirebon_ibuf,excepted_endpoints,245
cirebon_ibuf,exceptions,17
cirebon_ibuf,hold_slack_ns,0.013994
cirebon_ibuf,max_delays_ns,3.5
cirebon_ibuf,period_ns,1
cirebon_ibuf,power_mw,105.384
cirebon_ibuf,setup_slack_ns,0.119137
cirebon_ibuf,synth_cells,46116
cirebon_ibuf,timed_endpoints,46508
cirebon_ibuf,wire_length_um,458241
cirebon_ibuf-eco1,bench_backlog_cycles_per_512_cells,512
cirebon_ibuf-eco1,bench_egress_gbps,160
cirebon_ibuf-eco1,bench_jumbo_gbps_limit_128,160
cirebon_ibuf-eco1,bench_jumbo_gbps_limit_256,160
cirebon_ibuf-eco1,bench_jumbo_gbps_limit_32,160
cirebon_ibuf-eco1,bench_limit_128_from_ns,6354
cirebon_ibuf-eco1,bench_limit_128_to_ns,7858
cirebon_ibuf-eco1,bench_limit_256_from_ns,9842
cirebon_ibuf-eco1,bench_limit_256_to_ns,11346
cirebon_ibuf-eco1,bench_limit_32_from_ns,2866
cirebon_ibuf-eco1,bench_limit_32_to_ns,4370
cirebon_ibuf-eco1,bench_steady_from_ns,2090
cirebon_ibuf-eco1,bench_steady_to_ns,5098
cirebon_ibuf-eco1,cell_area_um2,8109.41
cirebon_ibuf-eco1,core_area_um2,36741.6
cirebon_ibuf-eco1,die_area_um2,38439.9
cirebon_ibuf-eco1,excepted_endpoints,245
cirebon_ibuf-eco1,exceptions,17
cirebon_ibuf-eco1,hold_slack_ns,0.013994
cirebon_ibuf-eco1,max_delays_ns,3.5
cirebon_ibuf-eco1,period_ns,1
cirebon_ibuf-eco1,power_mw,105.384
cirebon_ibuf-eco1,setup_slack_ns,0.119137
cirebon_ibuf-eco1,synth_cells,46023
cirebon_ibuf-eco1,timed_endpoints,46508
cirebon_ibuf-eco1,wire_length_um,458295
