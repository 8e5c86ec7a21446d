# ------------------------------------------------------------------------
# route.tcl    Detailed route of the top on M1 to M7
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/open_stage.tcl

# M8 and M9 carry the supply mesh alone, so signal wires stop at M7. M1
# serves the cells' pins but carries no wire of its own: a wire laid there
# across a cell met the cell's V0 and broke the deck's V0.M1.AUX.3, which
# the router's checker does not know.
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
detailed_route {*}$route_options -output_drc $::env(TOP_BUILD)/route_drc.rpt -verbose 1

# hold and setup again on extracted wires, with the new cells routed
top_routed_repair $platform/rcx_patterns.rules $::env(TOP_SETUP_MARGIN) $::env(TOP_HOLD_MARGIN) $route_options

# The repair's own routing can end on a marker or two, which one more pass
# of the router on the kept wires clears.
detailed_route {*}$route_options -output_drc $::env(TOP_BUILD)/route_drc.rpt -verbose 1
set handle [open $::env(TOP_BUILD)/route_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "route: $markers markers, [llength [$block getInsts]] instances"
write_db $::env(STAGE_OUT)
