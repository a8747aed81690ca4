name,figure,value
sart_tile,bench_image_latency_cycles,18284
sart_tile,bench_subset_cycles,9008
sart_tile,cell_area_um2,4390.97
sart_tile,core_area_um2,20586
sart_tile,die_area_um2,20727.5
sart_tile,excepted_endpoints,0
sart_tile,exceptions,5
sart_tile,hold_slack_ns,0.006165
sart_tile,period_ns,0.909
sart_tile,power_mw,107.841
sart_tile,setup_slack_ns,0.024188
sart_tile,synth_cells,26068
sart_tile,timed_endpoints,18491
sart_tile,wire_length_um,210729
