# ------------------------------------------------------------------------
# open_stage.tcl    Load a saved stage of the top with its timing
# ------------------------------------------------------------------------

source flow/top/libraries.tcl
source $::env(TOP_PNR_HOOKS)
read_db $::env(STAGE_IN)

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# The functional constraints hold scan_en at 0, and a constant has no slew
# or hold paths, so the flow frees it as placement does. It has no input
# delay in this mode, so its own paths stay untimed while the chains' SI
# paths are timed and repaired.
proc read_constraints {} {
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    read_sdc constraints/vihuela.func.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {![info exists ::env(TOP_KEEP_CASES)]} {
        unset_case_analysis [get_ports scan_en]
    }
}

read_constraints
source $platform/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree runs on M5.
set_wire_rc -clock -layer M5

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

top_repair_settings

# Hold repair may take the kit's delay cells, which the smallest-cell
# pattern bars elsewhere. Each gives the delay of several buffers, so the
# thousands of hold fixes at the tiles' frame inputs take far fewer cells.
proc repair_hold {margin} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -hold -hold_margin $margin
    set_dont_use $::dont_use
}

# The delay cells have pins of the smallest kind. Packed side by side at
# the SRAMs' pin edges, one of them left the router a marker it could not
# clear, so they are legalized a site apart from their neighbours.
set delay_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match HB*xp67_ASAP7_75t_* [$master getName]]} {
            lappend delay_cells [$master getName]
        }
    }
}
set_placement_padding -masters $delay_cells -left 1 -right 1

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
