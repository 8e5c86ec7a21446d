# ------------------------------------------------------------------------
# top_place.tcl    Grade placement of the top's drain_ready drivers
# ------------------------------------------------------------------------
# Sourced by flow/top/place.tcl when a speed grade is built, after the
# credit flops are placed beside their tiles.

# The tile's 150 ps input budget on drain_ready counts a register next to
# the pin, but the pin is driven by the OR of the two credits, whose net
# also reaches the collector's queue at the centre. The placer put the OR
# on the way to the centre, behind buffers, and at 909 ps the pin missed by
# up to 48 ps. The buffers between the OR and the pin go, the far loads get
# a buffer of their own, and the OR goes next to the credit flops, so that
# the pin sees a short, light net.
proc pin_driver {pin} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

# The tiles are listed first, since the loop takes cells out.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vihuela_tile"} {
        lappend tiles $inst
    }
}

foreach tile $tiles {
    regexp {group\\?\[(\d+)\\?\]} [$tile getName] -> group
    set pin [$tile findITerm drain_ready]

    set buffers {}
    set driver [pin_driver $pin]
    while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend buffers [$driver getName]
        set driver [pin_driver [$driver findITerm A]]
    }
    if {$driver eq "NULL"} {
        error "top_place: no logic drives group $group's drain_ready"
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }

    set net [$pin getNet]
    set far {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && $term ne $pin} {
            lappend far [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        }
    }
    if {[llength [concat {*}$far]] != [llength [$net getITerms]] - 2} {
        error "top_place: the loads of group $group's drain_ready were not all found"
    }

    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + 8 * $micron}]
    set y [expr {[[$tile getBBox] yMax] + $micron}]
    $driver setLocation $x $y
    if {[llength $far]} {
        set buffer [insert_buffer -load_pins $far -buffer_cell BUFx2_ASAP7_75t_R \
            -buffer_name grade_drain_far_$group -net_name grade_drain_far_$group]
        [sta::sta_to_db_inst $buffer] setLocation [expr {$x + 2 * $micron}] $y
    }
    puts "top_place: [$driver getName] beside group $group's drain_ready, [llength $buffers] buffers taken out,\
        [llength $far] far loads behind a buffer"
}
