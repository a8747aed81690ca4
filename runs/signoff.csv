name,figure,value
sart,bench_image_latency_cycles,18284
sart,bench_subset_cycles,9008
sart,cell_area_um2,6820.86
sart,core_area_um2,203245
sart,die_area_um2,209467
sart,excepted_endpoints,505
sart,exceptions,16
sart,hold_slack_ns,0.004009
sart,max_delays_ns,10.909
sart,period_ns,0.909
sart,power_mw,869.367
sart,setup_slack_ns,0.01073
sart,synth_cells,32914
sart,timed_endpoints,41807
sart,wire_length_um,537295
sart_tile,bench_image_latency_cycles,18284
sart_tile,bench_subset_cycles,9008
sart_tile,cell_area_um2,4415.99
sart_tile,core_area_um2,20586
sart_tile,die_area_um2,20727.5
sart_tile,excepted_endpoints,0
sart_tile,exceptions,4
sart_tile,hold_slack_ns,0.002588
sart_tile,period_ns,0.909
sart_tile,power_mw,107.776
sart_tile,setup_slack_ns,0.026073
sart_tile,synth_cells,25978
sart_tile,timed_endpoints,22890
sart_tile,wire_length_um,211364
