# ------------------------------------------------------------------------
# place.tcl    Incremental placement, repair and legal placement
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -skip_io -incremental

# Every port that switches gets its own buffer, so that the top drives and
# loads one known cell at each pin. The clock port keeps its root gate.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
check_placement -verbose

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
