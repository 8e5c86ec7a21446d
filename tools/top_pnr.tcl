# ------------------------------------------------------------------------
# top_pnr.tcl    laypnr commands of the top's flow
# ------------------------------------------------------------------------

# laypnr's repairs buffer nets against crosstalk by default (its noise
# cures), which no sign-off limit asks for. At the top's global route that
# put some 13,000 buffers on the nets of the tiles' and SRAMs' pins, so the
# cures are turned off for every stage.
proc top_repair_settings {} {
    set_signoff_parts -noise_cures 0
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc top_clock_tree {root buffers max_skew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew
}

# a tree on the named nets alone, the rest of the clock network kept
proc top_clock_tree_nets {nets root buffers max_skew} {
    clock_tree_synthesis -clk_nets $nets -root_buf $root -buf_list $buffers -max_skew $max_skew
}

# laypnr's hold repair also pads ends that meet the margin narrowly. At the
# top's global route that took 8,201 cells for 26 ends that missed, most of
# them on frame write ports with 11 ps in hand, so only the ends that miss
# the margin are padded.
proc top_hold_repair {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# repair on extracted wires, with the new cells routed in each round
proc top_routed_repair {rules setup_margin hold_margin route_options} {
    set_extraction_rules_file $rules
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_options -hold_args {-hold_missed_only}
}

proc top_extract {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}

# opens, dead ends and rings by metal alone
proc top_check_wiring {} {
    check_wiring
}
