# ------------------------------------------------------------------------
# global_route.tcl    Global route of the top, repair on its wires
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/open_stage.tcl

# ------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(TOP_BUILD)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------

global_route -start_incremental
delay_register_tree 6 global_routing
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_hold $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

check_placement
estimate_parasitics -global_routing
foreach corner $corners {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
puts "instances: [llength [$block getInsts]]"

write_db $::env(STAGE_OUT)
