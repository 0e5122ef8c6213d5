name,figure,value
rsse_tile,bench_cycles,6000
rsse_tile,bench_latency_cycles,224
rsse_tile,bench_throughput_pct,100
rsse_tile,cell_area_um2,507783
rsse_tile,core_area_um2,679536
rsse_tile,die_area_um2,705600
rsse_tile,excepted_endpoints,1656
rsse_tile,exceptions,6
rsse_tile,hold_slack_ns,0.023379
rsse_tile,multicycles,3
rsse_tile,period_ns,7.27
rsse_tile,power_mw,59.7662
rsse_tile,setup_slack_ns,-0.853552
rsse_tile,synth_cells,45723
rsse_tile,timed_endpoints,8594
rsse_tile,wire_length_um,1.85809e+06
rsse_top,bench_cycles,6000
rsse_top,bench_latency_cycles,224
rsse_top,bench_throughput_pct,100
rsse_top,cell_area_um2,743472
rsse_top,core_area_um2,5.27122e+06
rsse_top,die_area_um2,5.44422e+06
rsse_top,excepted_endpoints,14470
rsse_top,exceptions,12
rsse_top,hold_slack_ns,0.011593
rsse_top,max_delays_ns,51.27
rsse_top,period_ns,7.27
rsse_top,power_mw,344.331
rsse_top,setup_slack_ns,0.026519
rsse_top,synth_cells,27146
rsse_top,timed_endpoints,36623
rsse_top,wire_length_um,3.58838e+06
