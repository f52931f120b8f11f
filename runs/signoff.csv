name,figure,value
cirebon_ibuf,bench_backlog_cycles_per_512_cells,512
cirebon_ibuf,bench_egress_gbps,192
cirebon_ibuf,bench_jumbo_gbps_limit_128,192
cirebon_ibuf,bench_jumbo_gbps_limit_256,192
cirebon_ibuf,bench_jumbo_gbps_limit_32,192
cirebon_ibuf,bench_limit_128_from_ns,6347
cirebon_ibuf,bench_limit_128_to_ns,7854
cirebon_ibuf,bench_limit_256_from_ns,9834
cirebon_ibuf,bench_limit_256_to_ns,11340
cirebon_ibuf,bench_limit_32_from_ns,2861
cirebon_ibuf,bench_limit_32_to_ns,4367
cirebon_ibuf,bench_steady_from_ns,4521
cirebon_ibuf,bench_steady_to_ns,8527
cirebon_ibuf,cell_area_um2,8358.57
cirebon_ibuf,core_area_um2,36741.6
cirebon_ibuf,die_area_um2,38439.9
cirebon_ibuf,excepted_endpoints,247
cirebon_ibuf,exceptions,17
cirebon_ibuf,hold_slack_ns,0.010634
cirebon_ibuf,max_delays_ns,3.3333
cirebon_ibuf,period_ns,0.8333
cirebon_ibuf,power_mw,87.5604
cirebon_ibuf,setup_slack_ns,0.035993
cirebon_ibuf,synth_cells,44743
cirebon_ibuf,timed_endpoints,49682
cirebon_ibuf,wire_length_um,501252
cirebon_ibuf-eco2,bench_backlog_cycles_per_512_cells,512
cirebon_ibuf-eco2,bench_egress_gbps,192
cirebon_ibuf-eco2,bench_jumbo_gbps_limit_128,192
cirebon_ibuf-eco2,bench_jumbo_gbps_limit_256,192
cirebon_ibuf-eco2,bench_jumbo_gbps_limit_32,192
cirebon_ibuf-eco2,bench_limit_128_from_ns,6347
cirebon_ibuf-eco2,bench_limit_128_to_ns,7854
cirebon_ibuf-eco2,bench_limit_256_from_ns,9834
cirebon_ibuf-eco2,bench_limit_256_to_ns,11340
cirebon_ibuf-eco2,bench_limit_32_from_ns,2861
cirebon_ibuf-eco2,bench_limit_32_to_ns,4367
cirebon_ibuf-eco2,bench_steady_from_ns,4521
cirebon_ibuf-eco2,bench_steady_to_ns,8527
cirebon_ibuf-eco2,cell_area_um2,8301.18
cirebon_ibuf-eco2,core_area_um2,36741.6
cirebon_ibuf-eco2,die_area_um2,38439.9
cirebon_ibuf-eco2,excepted_endpoints,245
cirebon_ibuf-eco2,exceptions,17
cirebon_ibuf-eco2,hold_slack_ns,0.011631
cirebon_ibuf-eco2,max_delays_ns,3.3333
cirebon_ibuf-eco2,period_ns,0.8333
cirebon_ibuf-eco2,power_mw,121.549
cirebon_ibuf-eco2,setup_slack_ns,0.048931
cirebon_ibuf-eco2,synth_cells,47700
cirebon_ibuf-eco2,timed_endpoints,46870
cirebon_ibuf-eco2,wire_length_um,469287
cirebon_ibuf_tall,bench_backlog_cycles_per_512_cells,512
cirebon_ibuf_tall,bench_egress_gbps,192
cirebon_ibuf_tall,bench_jumbo_gbps_limit_128,192
cirebon_ibuf_tall,bench_jumbo_gbps_limit_256,192
cirebon_ibuf_tall,bench_jumbo_gbps_limit_32,192
cirebon_ibuf_tall,bench_limit_128_from_ns,6347
cirebon_ibuf_tall,bench_limit_128_to_ns,7854
cirebon_ibuf_tall,bench_limit_256_from_ns,9834
cirebon_ibuf_tall,bench_limit_256_to_ns,11340
cirebon_ibuf_tall,bench_limit_32_from_ns,2861
cirebon_ibuf_tall,bench_limit_32_to_ns,4367
cirebon_ibuf_tall,bench_steady_from_ns,4521
cirebon_ibuf_tall,bench_steady_to_ns,8527
cirebon_ibuf_tall,cell_area_um2,7889.4
cirebon_ibuf_tall,core_area_um2,36741.6
cirebon_ibuf_tall,die_area_um2,38439.9
cirebon_ibuf_tall,excepted_endpoints,247
cirebon_ibuf_tall,exceptions,17
cirebon_ibuf_tall,hold_slack_ns,0.015044
cirebon_ibuf_tall,max_delays_ns,3.3333
cirebon_ibuf_tall,period_ns,0.8333
cirebon_ibuf_tall,power_mw,87.641
cirebon_ibuf_tall,setup_slack_ns,0.036756
cirebon_ibuf_tall,synth_cells,41219
cirebon_ibuf_tall,timed_endpoints,49314
cirebon_ibuf_tall,wire_length_um,548650
