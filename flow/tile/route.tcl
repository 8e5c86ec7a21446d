# ------------------------------------------------------------------------
# route.tcl    Detailed route on M1 to M6, repair on extracted wires
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open_stage.tcl

# The guides of the global route come with the database. Signal wires stay
# on M2 and up, as the guides have them, and M1 serves the pins.
set route_options [list -bottom_routing_layer M1 -top_routing_layer $::env(TOP_LAYER)]

# A later implementation may let the router put its vias inside the pins of
# that layer, in place of vias beside a pin joined to it by a short wire.
if {[info exists ::env(VIA_IN_PIN_LAYER)] && $::env(VIA_IN_PIN_LAYER) ne ""} {
    lappend route_options -via_in_pin_bottom_layer $::env(VIA_IN_PIN_LAYER) \
        -via_in_pin_top_layer $::env(VIA_IN_PIN_LAYER)
}
detailed_route {*}$route_options -output_drc $::env(TILE_DIR)/route_drc.rpt -verbose 1

# The global route's estimate put long input wires slower than extraction
# does, which cost the scan inputs up to 13 ps of hold at SS. The repair
# adds hold cells on extracted wires and routes them.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -route_args $route_options

write_db $::env(STAGE_OUT)
