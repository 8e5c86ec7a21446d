# ------------------------------------------------------------------------
# abstract.tcl    Abstract LEF of the routed tile
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl

write_abstract_lef -bloat_occupied_layers $::env(VIEW)
