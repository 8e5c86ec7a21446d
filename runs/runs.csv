run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
vihuela_tile_bringup_repair_design,b1d9146,tile,place,-157.8,-605.2,4.6,,,,
vihuela_tile_bringup_repair_timing,b1d9146,tile,place,73.6,0.0,4.6,,,,
vihuela_tile_bringup_slew_limit,b1d9146,tile,place,115.2,0.0,4.6,,,,
vihuela_tile_bringup_pins_repair_design,ef2c3fb,tile,place,86.8,0.0,4.6,0.0998,,4140.3,20101
vihuela_tile_bringup_pins_repair_timing,ef2c3fb,tile,place,72.2,0.0,4.6,0.0998,,4119.7,19778
vihuela_tile_placed,92933a8,tile,place,75.3,0.0,1.6,0.0999,,3856.1,18025
