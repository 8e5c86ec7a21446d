# ------------------------------------------------------------------------
# top_eco.tcl    Last hold misses of a grade's routed top
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/open_stage.tcl

# The routed top of the 1,100 MHz grade read +5.1 ps of hold at FF on the
# router's extraction, where sign-off read -3.6 ps on 18 fabric read bits.
# The routed repair runs once more with a hold margin that covers that
# difference, and routes what it adds.
# The flow takes the port budgets' reference register at the slow corner,
# and flat timing counts them from the mean of every register, so at FF
# both read the stream inputs' hold some 20 ps better than the flat check
# (design review, case G3). The ECO times their hold 25 ps harder.
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_input_delay {*}[at_mean_arrival core_clk] -min -25 $stream_inputs

set route_options [list -bottom_routing_layer M2 -top_routing_layer M7]
top_routed_repair $platform/rcx_patterns.rules $::env(TOP_SETUP_MARGIN) $::env(TOP_ECO_HOLD_MARGIN) $route_options

detailed_route {*}$route_options -output_drc $::env(TOP_BUILD)/eco_drc.rpt -verbose 1
set handle [open $::env(TOP_BUILD)/eco_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "eco: $markers markers, [llength [$block getInsts]] instances"
write_db $::env(STAGE_OUT)
