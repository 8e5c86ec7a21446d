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
# an input budget over ten core_clk cycles that leaves the same 2.5 ns for
# the path and the 500 ps output budget of scan_out (7.5 ns at 1.0 GHz).
# Its ring_clk ends are timed for hold alone, since for setup they would
# read against a 1 ns window, and the tiles' own scan_en pins are left to
# shift, since hold delay there lands on the paths to scan_out. The tree itself is built on
# the functional constraints alone, since the builder otherwise pulled the
# core tree 110 ps earlier at SS and left the tiles' fabric paths short of
# setup. Reports keep the constraints as read, and the views take their own.
proc read_constraints {} {
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(TOP_VIEW_SDC)]} {
        read_sdc $::env(TOP_VIEW_SDC)
        set_propagated_clock [all_clocks]
        return
    }
    read_sdc $::env(TOP_SDC)
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
        frame_output_hold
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
        set shift_window [expr {10 * [get_property [get_clocks core_clk] period] - 2500}]
        set_input_delay {*}[at_mean_arrival core_clk] -max $shift_window $scan_enable
        set_multicycle_path 10 -setup -from $scan_enable -to [get_clocks core_clk]
        set_multicycle_path 9  -hold  -from $scan_enable -to [get_clocks core_clk]
        set_false_path -setup -from $scan_enable -to [get_clocks ring_clk]
        set_false_path -hold -from $scan_enable -to [get_pins -of_objects [get_cells -filter "ref_name == vihuela_tile" *] -filter "name == scan_en"]
    }
}

# early and late clock arrival at a pin, rising edge, at one corner
proc clock_arrival {pin corner} {
    set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
    with_output_to_variable text {report_arrival {*}$scene -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Sign-off's timer checks an output's hold against the reference register's
# early clock arrival, where the router's timer takes its late arrival, less
# what the common clock path gives back. On the frame outputs that put the
# flow 45 to 52 ps (FF) short of sign-off, and its hold repair padded ports
# that sign-off passes. Their clock leaves the registers' at the core clock
# mux, so the flow's hold budget for them gives back the reference
# register's spread beyond the mux, at the corner where it is least, less
# 5 ps. The spread is read on placement wires and at the flow's own
# reference register, which differ from sign-off's by up to 3 and 4 ps.
proc frame_output_hold {} {
    estimate_parasitics -placement
    set reference [lindex [at_mean_arrival core_clk] end]
    set mux [get_pins u_core_clock.u_mux/Y]
    set credit 1e9
    foreach corner $::corners {
        lassign [clock_arrival $reference $corner] early late
        lassign [clock_arrival $mux $corner] mux_early mux_late
        set credit [expr {min($credit, ($late - $early) - ($mux_late - $mux_early))}]
    }
    set credit [expr {$credit - 5}]
    puts [format "frame outputs: %.1f ps of hold given back against [get_full_name $reference]" $credit]
    set_output_delay {*}[at_mean_arrival core_clk] -min $credit \
        [get_ports {fabric_wdata* fabric_waddr* fabric_we* fabric_raddr* fabric_re*}]
}

source $platform/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree runs on M5.
set_wire_rc -clock -layer M5

read_constraints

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

proc group_slack {pins kind corners} {
    set slack 1e9
    foreach corner $corners {
        set paths [find_timing_paths -path_delay $kind -corner $corner -to $pins -group_path_count 1]
        set slack [expr {min($slack, [get_property [lindex $paths 0] slack])}]
    }
    return $slack
}

# The tile's clock tree path from its timing view at one corner, min or
# max, at the clock pin's slew.
proc tile_tree_path {corner kind slew} {
    set handle [open [string map [list @CORNER@ $corner] $::env(TILE_LIB)]]
    set text [read $handle]
    close $handle
    regexp {lu_table_template\(template_6\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set start [string first "pin(\"clk\")" $text]
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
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

# How far the tiles' registers, on average, come after the top's own
# registers at one corner: each tile's clock pin plus the mean of its view's
# tree paths, against the mean that the port budgets count from.
proc register_offset {corner} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vihuela_tile" *] -filter "name == clk"] {
        lassign [clock_arrival $pin $corner] early late
        set slew [get_property $pin slew_max]
        set path [expr {([tile_tree_path $corner min $slew] + [tile_tree_path $corner max $slew]) / 2}]
        set total [expr {$total + ($early + $late) / 2 + $path}]
        incr count
    }
    expr {$total / $count - [mean_clock_arrival core_clk $corner]}
}

# Adds buffers between the core clock mux and the register tree until the
# mean of the top's registers meets the tiles' registers at FF, where hold
# binds, so that the port budgets count from the registers that take the
# fabric bits, whether the block is timed with its tiles as views or flat. It stops early if the next buffer would take the
# frame write ports under the given hold slack. Slacks are read on placement
# or global routing parasitics, and each step is predicted from the last.
# The buffers are RVT: with LVT ones the tree took more of them and left
# less setup at SS.
proc delay_register_tree {keep parasitics} {
    set block [ord::get_db_block]
    set tiles [get_cells -filter "ref_name == vihuela_tile" *]
    set read_pins [get_pins -of_objects $tiles -filter "name =~ frame_rdata*"]
    set write_ports [get_ports {fabric_wdata* fabric_waddr* fabric_we* fabric_raddr* fabric_re*}]
    set root_net [[[$block findInst u_core_clock.u_mux] findITerm Y] getNet]
    set first [llength [get_cells -quiet register_clock_delay_*]]
    set step 10.0
    set write_step 10.0
    set last ""
    for {set stage $first} {$stage < $first + 30} {incr stage} {
        set fast [register_offset FF]
        set slow [register_offset SS]
        set offset $fast
        set read  [group_slack $read_pins min $::corners]
        set write [group_slack $write_ports min $::corners]
        puts [format "register tree: %d delays, tiles' registers %.1f ps (FF) and %.1f ps (SS) after the top's,\
            hold %.1f ps at the read bits, %.1f ps at the write ports" $stage $fast $slow $read $write]
        if {$last ne ""} {
            set step [expr {max(2.0, [lindex $last 0] - $offset)}]
            set write_step [expr {max(2.0, [lindex $last 1] - $write)}]
        }
        if {$offset < $step / 2 || $write - $write_step < $keep} {
            break
        }
        set last [list $offset $write]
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
