name,figure,value
vihuela,bench_compare_bits_per_cycle,2048
vihuela,bench_compare_end_ns,9203.5
vihuela,bench_compare_start_ns,8947.5
vihuela,bench_idle_end_ns,3372
vihuela,bench_idle_start_ns,372
vihuela,bench_load_cycles,4096
vihuela,bench_records_sent,65792
vihuela,cell_area_um2,4370.94
vihuela,core_area_um2,190426
vihuela,die_area_um2,191038
vihuela,excepted_endpoints,764
vihuela,exceptions,13
vihuela,hold_slack_ns,0.003633
vihuela,max_delays_ns,1
vihuela,period_ns,1
vihuela,power_mw,134.234
vihuela,setup_slack_ns,0.049328
vihuela,synth_cells,16771
vihuela,timed_endpoints,43716
vihuela,wire_length_um,906789
vihuela_1100mhz,bench_compare_bits_per_cycle,2048
vihuela_1100mhz,bench_compare_end_ns,8809.3
vihuela_1100mhz,bench_compare_start_ns,8576.3
vihuela_1100mhz,bench_idle_end_ns,3070
vihuela_1100mhz,bench_idle_start_ns,340
vihuela_1100mhz,bench_load_cycles,4096
vihuela_1100mhz,bench_records_sent,65792
vihuela_1100mhz,cell_area_um2,4547.22
vihuela_1100mhz,core_area_um2,190426
vihuela_1100mhz,die_area_um2,191038
vihuela_1100mhz,excepted_endpoints,764
vihuela_1100mhz,exceptions,13
vihuela_1100mhz,hold_slack_ns,0.009937
vihuela_1100mhz,max_delays_ns,0.909
vihuela_1100mhz,period_ns,0.909
vihuela_1100mhz,power_mw,148.048
vihuela_1100mhz,setup_slack_ns,0.012951
vihuela_1100mhz,synth_cells,16758
vihuela_1100mhz,timed_endpoints,43719
vihuela_1100mhz,wire_length_um,912870
vihuela_eco1,bench_compare_bits_per_cycle,2048
vihuela_eco1,bench_compare_end_ns,9203.5
vihuela_eco1,bench_compare_start_ns,8947.5
vihuela_eco1,bench_idle_end_ns,3372
vihuela_eco1,bench_idle_start_ns,372
vihuela_eco1,bench_load_cycles,4096
vihuela_eco1,bench_records_sent,65792
vihuela_eco1,cell_area_um2,4370.94
vihuela_eco1,core_area_um2,190426
vihuela_eco1,die_area_um2,191038
vihuela_eco1,excepted_endpoints,764
vihuela_eco1,exceptions,13
vihuela_eco1,hold_slack_ns,0.003633
vihuela_eco1,max_delays_ns,1
vihuela_eco1,period_ns,1
vihuela_eco1,power_mw,134.236
vihuela_eco1,setup_slack_ns,0.049328
vihuela_eco1,synth_cells,16771
vihuela_eco1,timed_endpoints,43715
vihuela_eco1,wire_length_um,906789
vihuela_eco2,bench_compare_bits_per_cycle,2048
vihuela_eco2,bench_compare_end_ns,9203.5
vihuela_eco2,bench_compare_start_ns,8947.5
vihuela_eco2,bench_idle_end_ns,3372
vihuela_eco2,bench_idle_start_ns,372
vihuela_eco2,bench_load_cycles,4096
vihuela_eco2,bench_records_sent,65792
vihuela_eco2,cell_area_um2,4466.99
vihuela_eco2,core_area_um2,190426
vihuela_eco2,die_area_um2,191038
vihuela_eco2,excepted_endpoints,764
vihuela_eco2,exceptions,13
vihuela_eco2,hold_slack_ns,0.003634
vihuela_eco2,max_delays_ns,1
vihuela_eco2,period_ns,1
vihuela_eco2,power_mw,134.239
vihuela_eco2,setup_slack_ns,0.013295
vihuela_eco2,synth_cells,16748
vihuela_eco2,timed_endpoints,43715
vihuela_eco2,wire_length_um,907678
vihuela_power,bench_compare_bits_per_cycle,2048
vihuela_power,bench_compare_end_ns,9203.5
vihuela_power,bench_compare_start_ns,8947.5
vihuela_power,bench_idle_end_ns,3372
vihuela_power,bench_idle_start_ns,372
vihuela_power,bench_load_cycles,4096
vihuela_power,bench_records_sent,65792
vihuela_power,cell_area_um2,4466.99
vihuela_power,core_area_um2,190426
vihuela_power,die_area_um2,191038
vihuela_power,excepted_endpoints,764
vihuela_power,exceptions,13
vihuela_power,hold_slack_ns,0.003634
vihuela_power,max_delays_ns,1
vihuela_power,period_ns,1
vihuela_power,power_mw,130.676
vihuela_power,setup_slack_ns,0.012277
vihuela_power,synth_cells,16748
vihuela_power,timed_endpoints,43715
vihuela_power,wire_length_um,907678
vihuela_repair,bench_compare_bits_per_cycle,2048
vihuela_repair,bench_compare_end_ns,9203.5
vihuela_repair,bench_compare_start_ns,8947.5
vihuela_repair,bench_idle_end_ns,3372
vihuela_repair,bench_idle_start_ns,372
vihuela_repair,bench_load_cycles,4096
vihuela_repair,bench_records_sent,65792
vihuela_repair,cell_area_um2,4481.59
vihuela_repair,core_area_um2,190426
vihuela_repair,die_area_um2,191038
vihuela_repair,excepted_endpoints,764
vihuela_repair,exceptions,13
vihuela_repair,hold_slack_ns,0.005265
vihuela_repair,max_delays_ns,1
vihuela_repair,period_ns,1
vihuela_repair,power_mw,131.094
vihuela_repair,setup_slack_ns,0.03675
vihuela_repair,synth_cells,16770
vihuela_repair,timed_endpoints,43835
vihuela_repair,wire_length_um,921166
vihuela_spares,bench_compare_bits_per_cycle,2048
vihuela_spares,bench_compare_end_ns,9203.5
vihuela_spares,bench_compare_start_ns,8947.5
vihuela_spares,bench_idle_end_ns,3372
vihuela_spares,bench_idle_start_ns,372
vihuela_spares,bench_load_cycles,4096
vihuela_spares,bench_records_sent,65792
vihuela_spares,cell_area_um2,4466.99
vihuela_spares,core_area_um2,190426
vihuela_spares,die_area_um2,191038
vihuela_spares,excepted_endpoints,764
vihuela_spares,exceptions,13
vihuela_spares,hold_slack_ns,0.003634
vihuela_spares,max_delays_ns,1
vihuela_spares,period_ns,1
vihuela_spares,power_mw,134.238
vihuela_spares,setup_slack_ns,0.049325
vihuela_spares,synth_cells,16771
vihuela_spares,timed_endpoints,43715
vihuela_spares,wire_length_um,907161
vihuela_tile,bench_compare_end_ns,584.5
vihuela_tile,bench_compare_start_ns,72.5
vihuela_tile,bench_stim_latency_cycles,5
vihuela_tile,cell_area_um2,5062.21
vihuela_tile,core_area_um2,8467.63
vihuela_tile,die_area_um2,8895.11
vihuela_tile,excepted_endpoints,0
vihuela_tile,exceptions,2
vihuela_tile,hold_slack_ns,0.004842
vihuela_tile,period_ns,1
vihuela_tile,power_mw,7.12773
vihuela_tile,setup_slack_ns,0.193382
vihuela_tile,synth_cells,18395
vihuela_tile,timed_endpoints,47211
vihuela_tile,wire_length_um,169425
vihuela_tile_1100mhz,bench_compare_end_ns,531.9
vihuela_tile_1100mhz,bench_compare_start_ns,66
vihuela_tile_1100mhz,bench_stim_latency_cycles,5
vihuela_tile_1100mhz,cell_area_um2,5062.93
vihuela_tile_1100mhz,core_area_um2,8467.63
vihuela_tile_1100mhz,die_area_um2,8895.11
vihuela_tile_1100mhz,excepted_endpoints,0
vihuela_tile_1100mhz,exceptions,2
vihuela_tile_1100mhz,hold_slack_ns,0.004841
vihuela_tile_1100mhz,period_ns,0.909
vihuela_tile_1100mhz,power_mw,7.83272
vihuela_tile_1100mhz,setup_slack_ns,0.102382
vihuela_tile_1100mhz,synth_cells,18406
vihuela_tile_1100mhz,timed_endpoints,47211
vihuela_tile_1100mhz,wire_length_um,169514
vihuela_tile_eco1,bench_compare_end_ns,584.5
vihuela_tile_eco1,bench_compare_start_ns,72.5
vihuela_tile_eco1,bench_stim_latency_cycles,5
vihuela_tile_eco1,cell_area_um2,5062.93
vihuela_tile_eco1,core_area_um2,8467.63
vihuela_tile_eco1,die_area_um2,8895.11
vihuela_tile_eco1,excepted_endpoints,0
vihuela_tile_eco1,exceptions,2
vihuela_tile_eco1,hold_slack_ns,0.004841
vihuela_tile_eco1,period_ns,1
vihuela_tile_eco1,power_mw,7.12795
vihuela_tile_eco1,setup_slack_ns,0.193382
vihuela_tile_eco1,synth_cells,18406
vihuela_tile_eco1,timed_endpoints,47211
vihuela_tile_eco1,wire_length_um,169514
vihuela_tile_power,bench_compare_end_ns,584.5
vihuela_tile_power,bench_compare_start_ns,72.5
vihuela_tile_power,bench_stim_latency_cycles,5
vihuela_tile_power,cell_area_um2,5134.07
vihuela_tile_power,core_area_um2,8467.63
vihuela_tile_power,die_area_um2,8895.11
vihuela_tile_power,excepted_endpoints,0
vihuela_tile_power,exceptions,2
vihuela_tile_power,hold_slack_ns,0.005836
vihuela_tile_power,period_ns,1
vihuela_tile_power,power_mw,6.68283
vihuela_tile_power,setup_slack_ns,0.156386
vihuela_tile_power,synth_cells,19026
vihuela_tile_power,timed_endpoints,47217
vihuela_tile_power,wire_length_um,171207
vihuela_tile_spares,bench_compare_end_ns,584.5
vihuela_tile_spares,bench_compare_start_ns,72.5
vihuela_tile_spares,bench_stim_latency_cycles,5
vihuela_tile_spares,cell_area_um2,5091.28
vihuela_tile_spares,core_area_um2,8467.63
vihuela_tile_spares,die_area_um2,8895.11
vihuela_tile_spares,excepted_endpoints,0
vihuela_tile_spares,exceptions,2
vihuela_tile_spares,hold_slack_ns,0.003671
vihuela_tile_spares,period_ns,1
vihuela_tile_spares,power_mw,7.1282
vihuela_tile_spares,setup_slack_ns,0.193381
vihuela_tile_spares,synth_cells,18406
vihuela_tile_spares,timed_endpoints,47211
vihuela_tile_spares,wire_length_um,169638
