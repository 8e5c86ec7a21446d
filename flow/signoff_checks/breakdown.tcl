# ------------------------------------------------------------------------
# breakdown.tcl    Power of every cell and register activity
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

read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_DUMP)

with_output_to_variable annotation report_activity_annotation
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
    error "no pin takes its activity from $::env(POWER_DUMP)"
}

# ------------------------------------------------------------------------
# Power of every cell
# ------------------------------------------------------------------------

# The physical cells draw nothing and are left out, which keeps the
# report to the logic.
set logic {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $::env(CHECK_PHYSICAL) {
        if {[string match $pattern $master]} {
            set physical 1
            break
        }
    }
    if {!$physical} {
        lappend logic $cell
    }
}
report_power -instances $logic -format json -digits 9 > $::env(BREAKDOWN_REPORT).cells.json.new

# The group totals, which the cells must add up to
report_power -format json -digits 9 > $::env(BREAKDOWN_REPORT).total.json.new

# ------------------------------------------------------------------------
# Activity of every cell
# ------------------------------------------------------------------------

# Transitions a second on the clock pin of each register and clock gate,
# and on the output of every cell
set activity [open $::env(BREAKDOWN_REPORT).activity.new w]
puts $activity "period_ps [get_property [get_clocks core_clk] period]"
foreach cell $logic {
    set clock_density 0.0
    set output_density 0.0
    foreach pin [get_pins -of_objects $cell] {
        set density [lindex [get_property $pin activity] 0]
        if {[get_property $pin is_register_clock] || [get_property $pin name] eq "CLK"} {
            set clock_density [expr {max($clock_density, $density)}]
        } elseif {[get_property $pin direction] eq "output"} {
            set output_density [expr {max($output_density, $density)}]
        }
    }
    puts $activity [format "%s %s %.6e %.6e" [get_full_name $cell] \
        [get_property $cell ref_name] $clock_density $output_density]
}
close $activity

foreach suffix {cells.json total.json activity} {
    file rename -force $::env(BREAKDOWN_REPORT).$suffix.new $::env(BREAKDOWN_REPORT).$suffix
}
