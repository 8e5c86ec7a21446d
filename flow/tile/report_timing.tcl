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

# instances, area and threshold flavours
set block [ord::get_db_block]
set area 0.0
set count 0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { incr flavour($vt) }
}

set handle [open $report w]
puts $handle "corner $corner"
puts $handle [format "wns %.1f" $wns]
puts $handle [format "tns %.1f" $tns]
puts $handle [format "hold %.1f" $hold]
puts $handle "instances $count"
puts $handle [format "area %.1f" $area]
puts $handle [format "slvt %.1f%%" [expr {100.0 * $flavour(SL) / $count}]]
puts $handle [format "lvt %.1f%%" [expr {100.0 * $flavour(L) / $count}]]
close $handle

report_design_area
report_cell_usage
