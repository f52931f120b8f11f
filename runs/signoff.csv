name,figure,value
cirebon_ibuf,bench_backlog_cycles_per_512_cells,512
cirebon_ibuf,bench_egress_gbps,160
cirebon_ibuf,bench_jumbo_gbps_limit_128,160
cirebon_ibuf,bench_jumbo_gbps_limit_256,160
cirebon_ibuf,bench_jumbo_gbps_limit_32,160
cirebon_ibuf,bench_limit_128_from_ns,6353
cirebon_ibuf,bench_limit_128_to_ns,7857
cirebon_ibuf,bench_limit_256_from_ns,9841
cirebon_ibuf,bench_limit_256_to_ns,11345
cirebon_ibuf,bench_limit_32_from_ns,2865
cirebon_ibuf,bench_limit_32_to_ns,4369
cirebon_ibuf,bench_steady_from_ns,4529
cirebon_ibuf,bench_steady_to_ns,8529
cirebon_ibuf,cell_area_um2,8116.39
cirebon_ibuf,core_area_um2,36741.6
cirebon_ibuf,die_area_um2,38439.9
cirebon_ibuf,excepted_endpoints,245
cirebon_ibuf,exceptions,17
cirebon_ibuf,hold_slack_ns,0.011053
cirebon_ibuf,max_delays_ns,3.5
cirebon_ibuf,period_ns,1
cirebon_ibuf,power_mw,110.065
cirebon_ibuf,setup_slack_ns,0.116601
cirebon_ibuf,synth_cells,46023
cirebon_ibuf,timed_endpoints,46508
cirebon_ibuf,wire_length_um,457568
