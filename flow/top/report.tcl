# ------------------------------------------------------------------------
# report.tcl    Timing and clock figures of a top stage at one corner
# ------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(TOP_KEEP_CASES) 1
source flow/top/open_stage.tcl

switch $::env(TOP_PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted {
        top_extract $platform/rcx_patterns.rules
    }
}

set report $::env(TOP_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report.paths
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $report.paths

# ------------------------------------------------------------------------
# Clock at the top's own registers
# ------------------------------------------------------------------------

# Macros and clock gates are left out, as sign-off leaves them out of the
# skew. The slew counts every clock pin, the SRAMs' included.
set arrivals {}
set arrival_pins {}
set slew 0.0
set slew_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
        set slew $pin_slew
        set slew_pin [get_full_name $pin]
    }
    set ref [get_property $cell ref_name]
    if {$ref in {vihuela_tile fakeram7_256x256} || [string match ICG* $ref]} {
        continue
    }
    # spare registers have their clock pins tied and no clock
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    dict lappend arrivals $clock $arrival
    dict lappend arrival_pins $clock [list $arrival [get_full_name $pin]]
}

# ------------------------------------------------------------------------
# Lead of each SRAM clock over its tile's expected register
# ------------------------------------------------------------------------

# The tile's register clock is its clk pin plus the view's clock tree
# path, taken at the pin's slew. The latest register against the SRAM's
# own clock gives the largest lead.
proc tree_path {view kind slew} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    regexp {lu_table_template\(template_6\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set start [string first "pin(\"clk\")" $text]
    set at [string first "timing_type : $kind" $text $start]
    regexp -start $at {values\("([^"]*)"\)} $text -> values
    set index [split $index ,]
    set values [split $values ,]
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

set view [string map [list @CORNER@ $corner] $::env(TILE_LIB)]
set leads {}
foreach tile [lsort [get_cells -filter "ref_name == vihuela_tile" *]] {
    set name [get_full_name $tile]
    regexp {group\[(\d+)\]} $name -> group
    set tile_clock [get_pins $name/clk]
    set register [expr {[get_property $tile_clock arrival_max_rise] \
        + [tree_path $view max_clock_tree_path [get_property $tile_clock slew_max]]}]
    set sram_clock [get_pins "group\[$group\].u_ram.u_macro/clk"]
    set sram [get_property $sram_clock arrival_max_rise]
    lappend leads [expr {$register - $sram}]
    puts [format "group %d: tile clk %.1f, register %.1f, SRAM clk %.1f, lead %.1f ps" \
        $group [get_property $tile_clock arrival_max_rise] $register $sram [expr {$register - $sram}]]
}

# worst hold at the read buses
set bus_pins [get_pins -of_objects [get_cells -filter "ref_name == vihuela_tile" *] -filter "name =~ expect_slice*"]
set bus_path [lindex [find_timing_paths -path_delay min -to $bus_pins -group_path_count 1] 0]
set bus_hold [get_property $bus_path slack]

# ------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------

set area 0.0
set count 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        incr fill
        continue
    }
    if {![$master isBlock]} {
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    }
    incr count
}

set handle [open $report w]
puts $handle "corner $corner"
puts $handle [format "wns %.1f" [sta::worst_slack -max]]
puts $handle [format "tns %.1f" [sta::total_negative_slack -max]]
puts $handle [format "hold %.1f" [sta::worst_slack -min]]
puts $handle [format "bus_hold %.1f" $bus_hold]
puts $handle "instances $count"
puts $handle "fill $fill"
puts $handle [format "area %.1f" $area]
dict for {clock values} $arrivals {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "latency_%s %.1f %.1f mean %.1f" $clock $low $high $mean]
    puts $handle [format "skew_%s %.1f" $clock [expr {$high - $low}]]
    set ranked [lsort -real -index 0 [dict get $arrival_pins $clock]]
    puts "$clock earliest [lrange $ranked 0 2]"
    puts "$clock latest [lrange $ranked end-2 end]"
}
puts $handle [format "clock_slew %.1f %s" $slew $slew_pin]
puts $handle [format "sram_lead %.1f %.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
close $handle
