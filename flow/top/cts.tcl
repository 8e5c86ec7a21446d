# ------------------------------------------------------------------------
# cts.tcl    Clock tree of the top level, then timing repair
# ------------------------------------------------------------------------

source flow/top/open_stage.tcl

# ------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------

# The smallest mux drove the tree roots with a slew of 140 ps at SS, and
# every register's latency and its derate grew with it. The tree builder
# sizes the cells of the clock network too, so the muxes are held.
foreach name {u_core_clock.u_mux u_ring_clock.u_mux} {
    set mux [$block findInst $name]
    if {$mux eq "NULL"} {
        error "cts: no clock mux $name"
    }
    $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
    set_dont_touch [get_cells $name]
}

# ------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------

# The tiles get a tree of their own below, so their clock pins are taken
# off while the registers' tree is built. The SRAMs stay on it behind their
# clock gates, so the builder balances each SRAM's clock pin with the
# registers that launch into it.
set tile_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vihuela_tile"} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend tile_clocks $pin
    $pin disconnect
}

set tree_root    BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
estimate_parasitics -placement
top_clock_tree $tree_root $tree_buffers $::env(TOP_CTS_MAX_SKEW)
report_cts

# ------------------------------------------------------------------------
# Tile tree
# ------------------------------------------------------------------------

# The eight tiles' clock pins share one tree from the core clock mux, built
# to a tight skew, since each tile's fabric paths are timed against the
# same budgets.
set core_root [[[$block findInst u_core_clock.u_mux] findITerm Y] getNet]
foreach pin $tile_clocks {
    $pin connect $core_root
}
set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == vihuela_tile" *] -filter "name == clk"]
insert_buffer -load_pins $tile_pins -buffer_cell $tree_root -buffer_name tile_clock_root \
    -net_name tile_clock
top_clock_tree_nets [get_nets tile_clock*] $tree_root $tree_buffers 5

# ------------------------------------------------------------------------
# Port budgets against the tree
# ------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------
# Register tree delayed to the tiles
# ------------------------------------------------------------------------

# The tiles' registers sit some 265 ps (SS) below their clock pins, so the
# top's registers come early and the fabric read bits, whose budget counts
# from the mean of the top's registers, miss hold at the tiles. Buffers
# ahead of the register tree delay it towards them, while the frame write
# ports, which lose what the read bits gain, keep 12 ps of hold. The global
# route stage takes the last steps on its own wires.
delay_register_tree 12 placement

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
unset_dont_touch [get_cells u_ring_clock.u_mux]
for {set stage 0} {$gap > 15 && $stage < 16} {incr stage} {
    set root [[$ring_mux findITerm Y] getNet]
    set delay [insert_buffer -net [$root getName] -buffer_cell BUFx4f_ASAP7_75t_R \
        -buffer_name ring_clock_delay_$stage -net_name ring_clock_delay_$stage]
    set_dont_touch $delay
    estimate_parasitics -placement
    set gap [expr {[mean_register_arrival core_clk] - [mean_register_arrival ring_clk]}]
}
puts [format "cts: %d delay buffers, ring tree %.1f ps ahead" $stage $gap]
set_dont_touch [get_cells u_ring_clock.u_mux]
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1

# Hold waits for the global route stage, which sets the last register tree
# delays on routed wires first. Cells padded here on placement estimates
# would stay for a balance that routing then moves.
repair_design
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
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
