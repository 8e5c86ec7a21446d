# ------------------------------------------------------------------------
# pdn.tcl    Tile power grid, supply pins on M6
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M3, M5 and M6
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M3 straps sit on the track grid (width from the layer's width table)
add_pdn_stripe -grid tile -layer M3 -width 0.090 -spacing 0.090 -pitch 10.8 -offset 2.700
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M3 and M5 both run north-south, so each joins the rails and M6 by itself
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M3 M6}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
