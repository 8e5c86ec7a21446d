# ------------------------------------------------------------------------
# floorplan.tcl    Tile outline, rows, taps and pins
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# outline and rows
source $::env(OUTLINE_TCL)
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# well taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# pins
source $::env(PINS_TCL)

write_db $::env(STAGE_OUT)
