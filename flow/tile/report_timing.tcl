# ------------------------------------------------------------------------
# report_timing.tcl    Timing and figures of a saved stage at one corner
# ------------------------------------------------------------------------

if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/common/open_stage.tcl

# wires as the stage left them
switch $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        extract_parasitics -for_timing
    }
}

set report $::env(REPORT)
set corner $::env(CORNER)

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.paths
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $report.paths

set wns  [sta::worst_slack -max]
set tns  [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# instances, area and threshold flavours, taps included and fill left out
set block [ord::get_db_block]
set area 0.0
set count 0
set fill 0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::env(FILL_CELLS) [$master getName]] >= 0} {
        incr fill
        continue
    }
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
puts $handle "fill $fill"
puts $handle [format "area %.1f" $area]
puts $handle [format "slvt %.1f%%" [expr {100.0 * $flavour(SL) / $count}]]
puts $handle [format "lvt %.1f%%" [expr {100.0 * $flavour(L) / $count}]]

# Spread and slew of the clock at the registers, once there is a tree;
# clock gates are not counted.
if {$::clock_tree_built} {
    set early ""
    set late ""
    set slew 0.0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
        set late  [expr {$late  eq "" ? $arrival : max($late, $arrival)}]
        set slew  [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $handle [format "latency %.1f %.1f" $early $late]
    puts $handle [format "skew %.1f" [expr {$late - $early}]]
    puts $handle [format "clock_slew %.1f" $slew]
}
close $handle

report_design_area
report_cell_usage
