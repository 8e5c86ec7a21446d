# ------------------------------------------------------------------------
# top_pnr.tcl    laypnr commands of the top's flow
# ------------------------------------------------------------------------

# laypnr's repairs buffer nets against crosstalk by default (its noise
# cures), which no sign-off limit asks for. At the top's global route that
# put some 13,000 buffers on the nets of the tiles' and SRAMs' pins, so the
# cures are turned off for every stage.
proc top_repair_settings {} {
    set_signoff_parts -noise_cures 0
    if {[top_grade] ne ""} {
        set_opt_config -close_reachable 1
        set_effort [top_grade_setting effort normal]
    }
}

# A speed grade (TOP_GRADE) keeps repairing the ends within reach when a
# few cannot meet its period, and lets the tree wait for late inputs and
# spend skew where data paths gain: at 909 ps the enables of clock gates
# near the root, fed from stream ports, missed by 30 to 42 ps on a
# balanced tree. TOP_GRADE_EFFORT sets the session's effort, and the
# tree may spend up to 45 ps (5% of the period) of skew.
proc top_grade {} {
    expr {[info exists ::env(TOP_GRADE)] ? $::env(TOP_GRADE) : ""}
}

proc top_grade_setting {name default} {
    set variable TOP_GRADE_[string toupper $name]
    expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}
}

proc top_grade_tree_options {} {
    if {[top_grade] eq ""} {
        return {}
    }
    list -latency_for_inputs auto -useful_skew [top_grade_setting useful_skew 45]
}

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc top_clock_tree {root buffers max_skew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -max_skew $max_skew {*}[top_grade_tree_options]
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
