# ------------------------------------------------------------------------
# flat_timing.tcl    Flat timing of both levels in one mode and corner
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/signoff_checks/read_flat.tcl

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# Once the top has its tree the clocks are propagated through both levels,
# and the port budgets count from the mean arrival at all registers.
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------

set result [open $::env(FLAT_RESULT).new w]
puts $result "mode      $::env(FLAT_MODE)"
puts $result "corner    $::env(FLAT_CORNER)"
puts $result "clock_tree $::clock_tree_built"
puts $result [format "setup_wns %.1f" [sta::worst_slack -max]]
puts $result [format "setup_tns %.1f" [sta::total_negative_slack -max]]
puts $result [format "hold_wns  %.1f" [sta::worst_slack -min]]
puts $result [format "hold_tns  %.1f" [sta::total_negative_slack -min]]
puts $result "unannotated [unannotated_drivers]"

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 > $::env(FLAT_RESULT).paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $::env(FLAT_RESULT).paths

# ------------------------------------------------------------------------
# Expected read bus
# ------------------------------------------------------------------------

# Each group's bus must come from its own SRAM, and its capture registers
# are the tile's registers in the fan-out of the bus pins. The lead takes
# the latest rise arrival at both ends, so that it is the tree's own skew
# at this corner. The derates between the two clock paths are left to the
# hold check of the same paths.
set group 0
foreach {block sram_clock} $::env(FLAT_GROUPS) {
    set clock_pin [get_pins $sram_clock]
    set sram [get_property [get_property $clock_pin instance] full_name]
    set bus [get_pins "$block/$::env(FLAT_BUS)\[*\]"]
    if {![llength $bus]} {
        error "$block has no pin $::env(FLAT_BUS)"
    }
    foreach pin $bus {
        set net [get_nets -of_objects $pin]
        set drivers [get_pins -of_objects $net -filter "direction == output && is_hierarchical == 0"]
        if {[llength $drivers] != 1 || [get_property [get_property $drivers instance] full_name] ne $sram} {
            error "[get_full_name $pin] is not driven by $sram alone"
        }
    }

    set registers {}
    foreach end [get_fanout -from $bus -endpoints_only] {
        set cell [get_cells -of_objects $end]
        if {[string first $block/ [get_full_name $cell]] != 0 || ![get_property $cell is_sequential]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            dict set registers [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    if {![dict size $registers]} {
        error "no register of $block captures its $::env(FLAT_BUS)"
    }
    set arrivals [dict values $registers]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last  [tcl::mathfunc::max {*}$arrivals]
    set sram_arrival [get_property $clock_pin arrival_max_rise]

    set setup_path [find_timing_paths -through $bus -path_delay max]
    set hold_path  [find_timing_paths -through $bus -path_delay min]
    if {![llength $setup_path] || ![llength $hold_path]} {
        error "no timed path passes the $::env(FLAT_BUS) pins of $block"
    }

    set line "group %d %s %s registers %d sram %.1f first %.1f last %.1f lead %.1f setup %.1f hold %.1f"
    puts $result [format $line \
        $group $block $sram_clock [dict size $registers] $sram_arrival $first $last \
        [expr {$last - $sram_arrival}] [get_property [lindex $setup_path 0] slack] \
        [get_property [lindex $hold_path 0] slack]]
    report_checks -through $bus -path_delay min -format full_clock_expanded -digits 1 >> $::env(FLAT_RESULT).paths
    incr group
}

close $result
file rename -force $::env(FLAT_RESULT).new $::env(FLAT_RESULT)
