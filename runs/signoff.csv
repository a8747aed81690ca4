name,figure,value
sart,bench_image_latency_cycles,18284
sart,bench_subset_cycles,9008
sart,cell_area_um2,6443.88
sart,core_area_um2,203245
sart,die_area_um2,209467
sart,excepted_endpoints,353
sart,exceptions,17
sart,hold_slack_ns,0.000721
sart,max_delays_ns,10.909
sart,period_ns,0.909
sart,power_mw,869.351
sart,setup_slack_ns,0.010804
sart,synth_cells,30712
sart,timed_endpoints,33704
sart,wire_length_um,511106
sart_tile,bench_image_latency_cycles,18284
sart_tile,bench_subset_cycles,9008
sart_tile,cell_area_um2,4408.29
sart_tile,core_area_um2,20586
sart_tile,die_area_um2,20727.5
sart_tile,excepted_endpoints,0
sart_tile,exceptions,5
sart_tile,hold_slack_ns,0.006444
sart_tile,period_ns,0.909
sart_tile,power_mw,107.799
sart_tile,setup_slack_ns,0.02002
sart_tile,synth_cells,26145
sart_tile,timed_endpoints,18491
sart_tile,wire_length_um,211277
