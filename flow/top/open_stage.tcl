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
    top_hold_repair $margin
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

# ------------------------------------------------------------------------
# Register tree delayed to the tiles
# ------------------------------------------------------------------------

proc worst_hold {pins} {
    set slack 1e9
    foreach corner $::corners {
        set paths [find_timing_paths -path_delay min -corner $corner -to $pins -group_path_count 1]
        set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
    }
    return $slack
}

# Adds buffers between the core clock mux and the register tree while the
# frame write ports keep the given hold slack after the next one, on
# placement or global routing parasitics. Each buffer moves the write ports
# by some 10 ps, and the last step predicts the next. The read bits bind at
# SS and the write ports at FF, so the buffers are RVT, whose delay grows
# more from FF to SS (1.87 times) than the LVT tile tree's (1.73 times).
proc delay_register_tree {keep parasitics} {
    set block [ord::get_db_block]
    set read_pins [get_pins -of_objects [get_cells -filter "ref_name == vihuela_tile" *] -filter "name =~ frame_rdata*"]
    set write_ports [get_ports {fabric_wdata* fabric_waddr* fabric_we* fabric_raddr* fabric_re*}]
    set root_net [[[$block findInst u_core_clock.u_mux] findITerm Y] getNet]
    set first [llength [get_cells -quiet register_clock_delay_*]]
    set step 10.0
    set last_write ""
    for {set stage $first} {$stage < $first + 30} {incr stage} {
        set read  [worst_hold $read_pins]
        set write [worst_hold $write_ports]
        puts [format "register tree: %d delays, hold %.1f ps at the read bits, %.1f ps at the write ports" \
            $stage $read $write]
        if {$last_write ne ""} {
            set step [expr {$last_write - $write}]
        }
        if {$write - $step < $keep} {
            break
        }
        set last_write $write
        set root ""
        foreach term [$root_net getITerms] {
            if {[$term isInputSignal] && ![string match tile_clock_root* [[$term getInst] getName]]} {
                set root [get_cells [[$term getInst] getName]]
            }
        }
        unset_dont_touch $root
        set delay [insert_buffer -load_pins [get_pins -of_objects $root -filter "direction == input"] \
            -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name register_clock_delay_$stage \
            -net_name register_clock_delay_$stage]
        set_dont_touch $root
        set_dont_touch $delay
        estimate_parasitics -$parasitics
    }
}
