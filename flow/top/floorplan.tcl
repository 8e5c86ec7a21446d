# ------------------------------------------------------------------------
# floorplan.tcl    Floorplan, macros, pins, taps and grid of the top
# ------------------------------------------------------------------------

source flow/top/lef.tcl
source flow/top/libraries.tcl

read_verilog $::env(TOP_NETLIST)
link_design vihuela
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# ------------------------------------------------------------------------
# Die, macros and pins
# ------------------------------------------------------------------------

source $::env(TOP_DIE_TCL)
source $platform/openRoad/make_tracks.tcl
source $::env(TOP_PLACE_TCL)

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1 -halo_width_y 1

# ------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------

source flow/top/pdn.tcl

# ------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------

write_db $::env(TOP_BUILD)/floorplan.odb
write_def $::env(TOP_BUILD)/floorplan.def
