name,figure,value
rsse_top,bench_cycles,6000
rsse_top,bench_latency_cycles,224
rsse_top,bench_throughput_pct,100
rsse_top,synth_cells,23591
