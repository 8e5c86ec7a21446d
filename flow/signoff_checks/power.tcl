# ------------------------------------------------------------------------
# power.tcl    Power of one workload from its gate-level dump
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/signoff_checks/read_flat.tcl

set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
read_sdc $::env(POWER_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------

# The dump holds only the window, and every pin on a dumped net takes the
# net's activity.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_DUMP)

with_output_to_variable annotation report_activity_annotation
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "no activity annotation reported"
}
regexp {vcd\s+(\d+)} $annotation -> annotated
if {![info exists annotated] || $annotated == 0} {
    error "no pin takes its activity from $::env(POWER_DUMP)"
}

report_power -format json -digits 6 > $::env(POWER_REPORT).json
report_power -digits 4 > $::env(POWER_REPORT).txt

# ------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------

# The share of cycles in which each SRAM is clocked, from the density of
# its clock pin in transitions a second and the period of its clock in ps.
set activity [open $::env(POWER_REPORT).activity.new w]
puts $activity "annotated $annotated"
puts $activity "unannotated $unannotated"
foreach name $::env(POWER_SRAM_CLOCKS) {
    set pin [get_pins $name]
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} {
        error "$name has no clock"
    }
    set period [get_property $clock period]
    set density [lindex [get_property $pin activity] 0]
    set share [expr {$density * $period * 1e-12 / 2.0}]
    if {$share > 1.01} {
        error "$name is clocked in [format %.2f $share] of the cycles of [get_name $clock]"
    }
    puts $activity [format "macro %s %.4f" $name $share]
}
close $activity
file rename -force $::env(POWER_REPORT).activity.new $::env(POWER_REPORT).activity

# ------------------------------------------------------------------------
# Power by part of the block
# ------------------------------------------------------------------------

# Each tile, the top's own cells and the SRAMs, for the one-tile and idle
# budgets: which cells keep switching when only part of the block works.
proc part_power {cells} {
    if {![llength $cells]} {
        return 0.0
    }
    with_output_to_variable text {report_power -instances $cells -format json -digits 9}
    set total 0.0
    foreach {match value} [regexp -all -inline {"total":\s*([-0-9.eE+]+)} $text] {
        set total [expr {$total + $value}]
    }
    return $total
}

set parts [open $::env(POWER_REPORT).parts.new w]
set groups {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set name [get_full_name $cell]
    set part top
    foreach block $::env(CHECK_BLOCKS) {
        if {[string first $block/ $name] == 0} {
            set part $block
            break
        }
    }
    if {$part eq "top" && [get_property $cell ref_name] eq "fakeram7_256x256"} {
        set part srams
    }
    dict lappend groups $part $cell
}
foreach part [concat $::env(CHECK_BLOCKS) top srams] {
    set cells [expr {[dict exists $groups $part] ? [dict get $groups $part] : {}}]
    puts $parts [format "%-20s %10.4f mW" $part [expr {[part_power $cells] * 1e3}]]
}
close $parts
file rename -force $::env(POWER_REPORT).parts.new $::env(POWER_REPORT).parts
