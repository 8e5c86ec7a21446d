# ------------------------------------------------------------------------
# pdn.tcl    Power grid of the top level
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# ------------------------------------------------------------------------
# Standard cells and the mesh
# ------------------------------------------------------------------------

# The core starts one row above the die's south edge, and the offsets of the
# horizontal straps count from it, so that every strap stays where it lines
# up with the tiles' and SRAMs' own pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.234
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 1.73
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the deck's cut spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------

# The tile's supply pins are M6 straps: the mesh's M7 straps land on them.
define_pdn_grid -macro -cells vihuela_tile -name tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch 0.08

# ------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------

# The SRAM's supply pins are M4 rails: M5 and M6 straps over it take them up
# to the mesh.
define_pdn_grid -macro -cells fakeram7_256x256 -name sram -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.08

pdngen

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis,
# so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS
