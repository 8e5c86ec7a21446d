# ------------------------------------------------------------------------
# read_flat.tcl    Both levels linked flat, with their wires
# ------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Cells without a timing view become empty boxes, which would drop their
# paths unseen, so only the physical cells may be left without one.
set boxes {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ni {"" NULL}} {
        continue
    }
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $::env(CHECK_PHYSICAL) {
        if {[string match $pattern $master]} {
            set physical 1
            break
        }
    }
    if {!$physical && $master ni $boxes} {
        lappend boxes $master
    }
}
if {[llength $boxes]} {
    error "no timing view for [join [lsort $boxes] {, }]"
}

# The top's file covers its own nets up to the tiles' pins, and each
# tile's file its nets from the pins inward.
read_spef $::env(CHECK_TOP_SPEF)
foreach block $::env(CHECK_BLOCKS) {
    read_spef -path $block $::env(CHECK_BLOCK_SPEF)
}

# Drivers left without parasitics, those of dangling outputs (the unused
# carry pins of the adders, say) aside, since their nets carry no load.
proc unannotated_drivers {} {
    with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    set count 0
    set listing 0
    foreach line [split $text \n] {
        set name [string map {\\ {}} [string trim $line]]
        if {[regexp {^Found \d+ unannotated} $name]} {
            set listing 1
            continue
        }
        if {[regexp {^Found} $name] || $name eq ""} {
            set listing 0
            continue
        }
        if {!$listing} {
            continue
        }
        set port [expr {[string first / $name] < 0}]
        set net [get_nets -of_objects [expr {$port ? [get_ports $name] : [get_pins $name]}]]
        set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
        incr loads [expr {[llength [get_ports -of_objects $net]] - $port}]
        if {$loads > 0} {
            incr count
        }
    }
    return $count
}
