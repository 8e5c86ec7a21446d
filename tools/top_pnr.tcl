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

# repair on extracted wires, with the new cells routed in each round
proc top_routed_repair {rules setup_margin hold_margin route_options} {
    set_extraction_rules_file $rules
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -route_args $route_options
}

proc top_extract {rules} {
    set_extraction_rules_file $rules
    extract_parasitics -for_timing
}

# opens, dead ends and rings by metal alone
proc top_check_wiring {} {
    check_wiring
}
