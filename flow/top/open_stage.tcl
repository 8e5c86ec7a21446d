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
# or hold paths, so the flow frees it as placement does. In shift scan_clk
# drives both clock roots, so once the tree stands the flow also times what
# shift adds. The ring nodes' crossings become paths of one clock and need
# hold. scan_en changes from the mean clock arrival on, and its paths
# through the tiles to the scan_out ports have 2 ns of the 10 ns shift
# period once both 4 ns port budgets are taken. The flow mirrors that with
# a 7.5 ns input budget over ten core_clk cycles. Its ring_clk ends and the
# tiles' own scan_en pins are left to shift alone: the first would read
# against a 1 ns window, and hold delay at the second lands on the paths to
# scan_out. The tree itself is built on the functional constraints alone,
# since the builder otherwise pulled the core tree 110 ps earlier at SS and
# left the tiles' fabric paths short of setup. Reports and views keep the
# constraints as read.
proc read_constraints {} {
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    read_sdc constraints/vihuela.func.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(TOP_KEEP_CASES)]} {
        return
    }
    set scan_enable [get_ports scan_en]
    unset_case_analysis $scan_enable
    if {$::clock_tree_built} {
        unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
        unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
        set_input_delay {*}[at_mean_arrival core_clk] -min 0    $scan_enable
        set_input_delay {*}[at_mean_arrival core_clk] -max 7500 $scan_enable
        set_multicycle_path 10 -setup -from $scan_enable -to [get_clocks core_clk]
        set_multicycle_path 9  -hold  -from $scan_enable -to [get_clocks core_clk]
        set_false_path -from $scan_enable -to [get_clocks ring_clk]
        set_false_path -hold -from $scan_enable -to [get_pins -of_objects [get_cells -filter "ref_name == vihuela_tile" *] -filter "name == scan_en"]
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
