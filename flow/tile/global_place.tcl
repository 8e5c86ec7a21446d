# ------------------------------------------------------------------------
# global_place.tcl    First global placement, pins placed to follow it
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl

global_placement -skip_io -density $::env(PLACE_DENSITY)

# The floorplan's pins knew no cells: place them again on their edges,
# now that the cells have places, and then place with timing.
source $::env(PINS_TCL)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUT)
