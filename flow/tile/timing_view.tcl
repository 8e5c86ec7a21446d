# ------------------------------------------------------------------------
# timing_view.tcl    Liberty view of the routed tile at one corner
# ------------------------------------------------------------------------

# The view is written with the tree's own latency and slews. With ideal
# clocks the gated nets of the tree-less placement carried slews of over
# 2 ns to the registers, which the view passed on as a 2.4 ns minimum
# pulse width at clk and a clock tree path of 0 ps.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open_stage.tcl

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "timing_view: [get_name $clock] is not propagated"
    }
}
report_check_types -min_pulse_width -min_period -max_count 3 -verbose

write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(VIEW)
