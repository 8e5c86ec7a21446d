# ------------------------------------------------------------------------
# cts.tcl    Clock tree of the top level, then timing repair
# ------------------------------------------------------------------------

source flow/top/open_stage.tcl

# ------------------------------------------------------------------------
# SRAM clocks off the tree
# ------------------------------------------------------------------------

# The tree builder would balance the SRAMs as macros of their own, far
# ahead of the registers, and their read data would then fail hold at the
# tiles. Their clock pins are taken off while the tree is built and hang on
# their gates' outputs on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# ------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------

# The tiles' timing views carry their insertion delay as clock tree paths,
# so the tree meets the tiles' registers and not their clock pins.
estimate_parasitics -placement
top_clock_tree BUFx12f_ASAP7_75t_R {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    $::env(TOP_CTS_MAX_SKEW)
report_cts

foreach {pin net} $sram_clocks {
    $pin connect $net
}

# ------------------------------------------------------------------------
# Port budgets against the tree, and repair
# ------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Ring tree delayed to the core tree
# ------------------------------------------------------------------------

# In shift scan_clk runs through both trees, and the ring tree, with an
# eighth of the registers, comes some 210 ps ahead of the core tree at SS.
# Its crossings into core_clk then need hold cells, and the mean arrival
# that the shift budgets count from moves early, which cost the frame read
# inputs hold at FF. Buffers after the ring clock mux bring the two trees
# within 15 ps at SS. In functional mode the two clocks are asynchronous,
# so the delay costs nothing.
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {$ref in {vihuela_tile fakeram7_256x256} || [string match ICG* $ref]} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

set ring_mux [$block findInst u_ring_clock.u_mux]
if {$ring_mux eq "NULL"} {
    error "cts: no ring clock mux u_ring_clock.u_mux"
}
set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival ring_clk]}]
puts [format "cts: ring tree %.1f ps ahead of the core tree" $gap]
for {set stage 0} {$gap > 15 && $stage < 16} {incr stage} {
    set root [[$ring_mux findITerm Y] getNet]
    set delay [insert_buffer -net [$root getName] -buffer_cell BUFx4f_ASAP7_75t_R \
        -buffer_name ring_clock_delay_$stage -net_name ring_clock_delay_$stage]
    set_dont_touch $delay
    estimate_parasitics -placement
    set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival ring_clk]}]
}
puts [format "cts: %d delay buffers, ring tree %.1f ps ahead" $stage $gap]
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_hold $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $corners {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
puts "instances: [llength [$block getInsts]]"

write_db $::env(STAGE_OUT)
