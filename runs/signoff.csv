name,figure,value
vihuela_tile,bench_stim_latency_cycles,5
vihuela_tile,cell_area_um2,5062.21
vihuela_tile,core_area_um2,8467.63
vihuela_tile,die_area_um2,8895.11
vihuela_tile,excepted_endpoints,0
vihuela_tile,exceptions,2
vihuela_tile,hold_slack_ns,0.004842
vihuela_tile,period_ns,1
vihuela_tile,power_mw,6.14823
vihuela_tile,setup_slack_ns,0.193382
vihuela_tile,synth_cells,18395
vihuela_tile,timed_endpoints,47211
vihuela_tile,wire_length_um,169425
