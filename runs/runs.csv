run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
vihuela_tile_bringup_repair_design,b1d9146,tile,place,-157.8,-605.2,4.6,,,,
vihuela_tile_bringup_repair_timing,b1d9146,tile,place,73.6,0.0,4.6,,,,
vihuela_tile_bringup_slew_limit,b1d9146,tile,place,115.2,0.0,4.6,,,,
vihuela_tile_bringup_pins_repair_design,ef2c3fb,tile,place,86.8,0.0,4.6,0.0998,,4140.3,20101
vihuela_tile_bringup_pins_repair_timing,ef2c3fb,tile,place,72.2,0.0,4.6,0.0998,,4119.7,19778
vihuela_tile_placed,92933a8,tile,place,75.3,0.0,1.6,0.0999,,3856.1,18025
vihuela_top_place_standin,4852671,top,place,110.5,0.0,5.2,0.098,,4703.8,51627
vihuela_top_cts_gate_centre,4852671,top,cts,-510.2,-121182.7,-318.1,,,,
vihuela_top_cts_gate_at_macro,55b546b,top,cts,29.1,0.0,19.0,,,,
vihuela_top_place_tile_views,33ac980,top,place,81.0,0.0,5.2,0.099,,4734.4,52053
vihuela_top_cts_tile_views,33ac980,top,cts,11.0,0.0,18.9,,,,
vihuela_top_groute_estimate,f9daa35,top,groute,-107.4,-360.8,,0,,,
vihuela_tile_log_depth_20,33ac980+depth20,tile,place,122.0,0.0,5.1,,,4359.4,19832
vihuela_tile_log_depth_22,33ac980+depth22,tile,place,110.0,0.0,1.2,,,4640.4,21182
vihuela_top_place_no_scan,d648f3a,top,place,67.5,0.0,4.6,0.0989,,4875.2,54485
vihuela_top_place_scan_en_held,d648f3a+held,top,place,86.2,0.0,18.8,0.0996,,5669.7,55333
vihuela_top_place_scan,d648f3a,top,place,71.0,0.0,15.7,0.0998,,5196.9,55249
vihuela_top_cts_scan,d648f3a,top,cts,5.9,0.0,15.6,,,,
vihuela_tile_cts_first_tree,b7dba71,tile,cts,-67.0,-342.7,-60.6,,,,
vihuela_tile_cts_hold_margin_10,1cb6348,tile,cts,96.8,0.0,9.2,,,,
vihuela_tile_cts_hold_margin_5,1cb6348,tile,cts,153.4,0.0,6.2,,,,
vihuela_tile_route_estimate_hold,1cb6348,tile,route,168.0,0.0,-4.1,0,0,,
vihuela_tile_route_routed_repair,1cb6348,tile,route,167.1,0.0,4.7,0,0,4223.6,21990
vihuela_tile_route_port_buffers,584961d,tile,route,184.8,0.0,5.4,0,0,4202.5,21835
vihuela_tile_routed_place,b06548e,tile,place,219.3,0.0,10.8,,,4690.2,22172
vihuela_tile_routed_cts,b06548e,tile,cts,180.4,0.0,7.0,,,5062.0,25743
vihuela_tile_routed_groute,b06548e,tile,groute,163.2,0.0,7.3,0,,5093.7,26153
vihuela_tile_routed_final,b06548e,tile,route,174.9,0.0,5.6,0,0,5093.7,26153
vihuela_tile_signoff_unrecorded,af897a4,tile,signoff,193.4,0.0,4.8,0,0,5062.2,25073
vihuela_tile_signoff,d9803ec,tile,signoff,193.4,0.0,4.8,0,0,5062.2,25073
vihuela_top_groute_crosstalk_cures,9cf57bc+cures,top,groute,-95.0,-2349.1,6.6,0,,7755.9,84287
vihuela_top_first_routed_final,9cf57bc,top,route,9.2,0.0,2.1,0,0,5852.6,67420
vihuela_top_signoff_first_layout,9cf57bc,top,signoff,19.0,0.0,-226.0,0,1,5363.3,
vihuela_top_routed_cts,787880f,top,cts,-1.9,-12.3,6.4,,,5160.0,57610
vihuela_top_routed_groute,787880f,top,groute,2.5,0.0,9.4,0,,5789.8,65848
vihuela_top_routed_final,787880f,top,route,20.5,0.0,10.3,0,0,5986.1,68572
vihuela_top_signoff_final_layout,787880f,top,signoff,1.5,0.0,7.6,0,0,5496.9,
vihuela_top_clean_standin,187d03b,top,route,-182.7,-4122.0,,0,0,6112.7,69772
vihuela_top_clean_final,9590543,top,route,17.3,0.0,9.2,0,0,6054.4,69379
vihuela_top_signoff_clean_partial,9590543,top,signoff,23.4,0.0,9.0,0,,5565.2,
vihuela_top_signoff,230b4c0,top,signoff,23.4,0.0,9.0,0,0,5565.2,
vihuela_tile_signoff_final_bench,969adc0,tile,signoff,193.4,0.0,4.8,0,0,5062.2,25073
vihuela_top_signoff_final_bench,969adc0,top,signoff,23.4,0.0,9.0,0,0,5565.2,
vihuela_bist_netlist,d8919b7,top,route,,,,,,,
vihuela_top_hold_closure_start,230b4c0,top,route,17.3,0.0,9.2,0,0,6054.4,69379
vihuela_top_hold_closure_rvt,eafccd9,top,route,45.9,0.0,5.2,0,0,5001.6,54604
vihuela_top_hold_closure_credit,7454e6d,top,route,32.2,0.0,1.3,0,0,4937.7,53521
vihuela_top_hold_closure,48aaa3e,top,route,51.4,0.0,0.5,0,0,4858.7,52792
vihuela_release_tile,8ffb504,tile,signoff,193.4,0.0,4.8,0,0,5062.2,25073
vihuela_release_top,1448864,top,signoff,49.3,0.0,3.6,0,0,4370.9,36049
vihuela_eco1_tile,7a7df98,tile,eco signoff,193.4,0.0,4.8,0,0,5062.9,25081
vihuela_eco1_top,d24f62f,top,eco signoff (partial),49.3,0.0,3.6,0,0,4370.9,36049
vihuela_release_1_1_tile,4d184cf,tile,eco signoff,193.4,0.0,4.8,0,0,5062.9,25081
vihuela_release_1_1_top,4d184cf,top,eco signoff,49.3,0.0,3.6,0,0,4370.9,36049
grade_1100mhz_measure_tile,6fffa05+bc309f9 files,tile,signoff timing,102.4,0.0,4.8,,,,26161
grade_1100mhz_measure_top,6fffa05+bc309f9 files,top,signoff timing,-41.7,-560.3,3.6,,,,52792
grade_1100mhz_top_attempt1,14fbe28,top,route,-48.5,-597.4,1.0,,,4982.4,54113
grade_1100mhz_top_attempt2,31f3e9a,top,route,-32.7,-528.8,3.5,,,4920.3,53069
grade_1100mhz_top_attempt3,df1ccb2 without ECO,top,signoff timing,33.2,0.0,-3.6,,,4881.9,52724
grade_1100mhz_top_eco,df1ccb2,top,signoff timing,13.0,0.0,9.9,,,5035.0,54722
vihuela_release_1_1_tile_6fffa05,6fffa05,tile,eco signoff,193.4,0.0,4.8,0,0,5062.9,25081
vihuela_release_1_1_top_6fffa05,6fffa05,top,eco signoff,49.3,0.0,3.6,0,0,4370.9,36049
grade_1100mhz_signoff_tile,df1ccb2,tile,signoff,102.4,0.0,4.8,0,0,5062.9,25081
grade_1100mhz_signoff_top,df1ccb2,top,signoff,13.0,0.0,9.9,0,0,4547.2,37979
vihuela_release_1_2_tile_eco1,2495c4f,tile,eco signoff,193.4,0.0,4.8,0,0,5062.9,25081
vihuela_release_1_2_top_eco1,2495c4f,top,eco signoff,49.3,0.0,3.6,0,0,4370.9,36049
vihuela_release_1_2_tile_1100mhz,2495c4f,tile,grade signoff,102.4,0.0,4.8,0,0,5062.9,25081
vihuela_release_1_2_top_1100mhz,2495c4f,top,grade signoff,13.0,0.0,9.9,0,0,4547.2,37979
vihuela_spares_tile,226ea86,tile,spares signoff,193.4,0.0,3.7,0,0,5091.3,25351
vihuela_spares_top,6550f54,top,spares signoff,49.3,0.0,3.6,0,0,4467.0,36964
vihuela_eco2_top,7a7a049,top,eco2 partial signoff,13.3,0.0,3.6,0,,4467.0,36964
vihuela_release_1_3_tile_spares,872528b,tile,spares signoff,193.4,0.0,3.7,0,0,5091.3,25351
vihuela_release_1_3_top_spares,872528b,top,spares signoff,49.3,0.0,3.6,0,0,4467.0,36964
vihuela_release_1_3_top_eco2,872528b,top,eco2 signoff,13.3,0.0,3.6,0,0,4467.0,36964
vihuela_power_breakdown,326f63c,block,release 1.3 breakdown,,,,,,,
vihuela_power_trials_e,e8208aa,tile,route,141.2,0.0,4.9,0,0,5201.5,27894
vihuela_power_trials_m,e8208aa,tile,route,117.1,0.0,5.2,0,0,5113.4,26833
vihuela_power_trials_p,a441efb,tile,route,128.7,0.0,5.8,0,0,5137.0,27269
vihuela_repair_b,360cd40,top,route,31.0,0.0,-1.0,,,4713.3,51054
vihuela_repair_e,360cd40,top,eco,30.5,0.0,6.0,,,4829.0,52611
vihuela_repair_g,3b58723,top,eco,30.3,0.0,8.1,,,4871.7,53010
vihuela_repair_tile_signoff,c4540c5,tile,power signoff,156.4,0.0,5.8,0,0,5134.1,
vihuela_repair_top_signoff,c4540c5,top,repair signoff,36.8,0.0,5.3,0,0,4481.6,
vihuela_release_1_5_tile,c4540c5,tile,power signoff,156.4,0.0,5.8,0,0,5134.1,
vihuela_release_1_5_top,c4540c5,top,repair signoff,36.8,0.0,5.3,0,0,4481.6,
