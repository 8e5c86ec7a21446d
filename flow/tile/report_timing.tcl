# ------------------------------------------------------------------------
# report_timing.tcl    Timing of a placed stage at one corner
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set corner $::env(CORNER)

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.paths

set wns  [sta::worst_slack -max]
set tns  [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

set handle [open $report w]
puts $handle "corner $corner"
puts $handle [format "wns %.1f" $wns]
puts $handle [format "tns %.1f" $tns]
puts $handle [format "hold %.1f" $hold]
close $handle

report_design_area
report_cell_usage
