# ------------------------------------------------------------------------
# top_eco.tcl    Last hold misses of the new routed top
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/open_stage.tcl

# The new top read -1.0 ps of hold at FF on the router's extraction, on
# fabric read bits into group 5's tile, where the routed repair had aimed
# at +5 ps. The repair runs once more with a hold margin that covers the
# router's error against sign-off, and routes what it adds.
# The stream inputs' hold is timed 25 ps harder, as in the 1,100 MHz
# grade's ECO, since the flow and sign-off both read it some 20 ps better
# than flat timing does (design review, case G3).
# Flat timing read -0.6 ps of hold at FF from fabric read bits into the
# tiles' comparators, where the router read +6.0 ps on the tiles' views, so
# the fabric inputs' hold is timed 10 ps harder too (run vihuela_repair).
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set fabric_inputs [get_ports {fabric_rdata[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min -25 $stream_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min -10 $fabric_inputs

set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
top_routed_repair $platform/rcx_patterns.rules $::env(TOP_SETUP_MARGIN) $::env(TOP_ECO_HOLD_MARGIN) $route_options

detailed_route {*}$route_options -output_drc $::env(TOP_BUILD)/eco_drc.rpt -verbose 1
set handle [open $::env(TOP_BUILD)/eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "eco: $markers markers, [llength [$block getInsts]] instances"
write_db $::env(STAGE_OUT)
