# ------------------------------------------------------------------------
# timing_view.tcl    Liberty view of the placed tile at one corner
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEW)
