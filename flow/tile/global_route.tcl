# ------------------------------------------------------------------------
# global_route.tcl    Global route, repair on its wires, congestion
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open_stage.tcl

# ------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(TILE_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_skew -digits 1

# ------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing

foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
