# ------------------------------------------------------------------------
# endpoints.tcl    Every failing endpoint of a routed layout, one line each
# ------------------------------------------------------------------------
# Reads a final database with its extracted wires and a mode's constraints,
# and writes each endpoint whose worst setup (and hold) slack is below
# ENDPOINT_SLACK_MAX ps (the kit's time unit), with its worst path's startpoint, as a tab-separated
# table for flow/grade/endpoint_classes.py. Environment: ENDPOINT_LIBS,
# ENDPOINT_ODB, ENDPOINT_SPEF, ENDPOINT_SDC, ENDPOINT_OUT, ENDPOINT_SLACK_MAX.

foreach lib $::env(ENDPOINT_LIBS) { read_liberty $lib }
read_db $::env(ENDPOINT_ODB)
read_spef $::env(ENDPOINT_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(ENDPOINT_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

set out [open $::env(ENDPOINT_OUT) w]
puts $out "check\tslack_ps\tstartpoint\tendpoint\tlaunch\tcapture"
foreach check {max min} name {setup hold} {
    set ends [find_timing_paths -path_delay $check -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $::env(ENDPOINT_SLACK_MAX)]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set stop  [get_full_name [get_property $end endpoint]]
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        puts $out [format "%s\t%.4f\t%s\t%s\t%s\t%s" $name [get_property $end slack] $start $stop \
                       [expr {$launch eq "" ? "-" : [get_full_name $launch]}] \
                       [expr {$capture eq "" ? "-" : [get_full_name $capture]}]]
    }
}
close $out
puts "endpoints: [llength [split [string trim [read [open $::env(ENDPOINT_OUT)]]] \n]] lines"
