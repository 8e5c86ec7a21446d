# ------------------------------------------------------------------------
# cts.tcl    Clock tree of the top level
# ------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(TOP_BUILD)/placed.odb
read_sdc constraints/vihuela.func.sdc
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform takes clock wires at 51 ohm/um, but the tree runs on M5.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------
# SRAM clocks off the tree
# ------------------------------------------------------------------------

# The tree builder would balance the SRAMs as macros of their own, far
# ahead of the registers, and their read data would then fail hold at the
# tiles. Their clock pins are taken off while the tree is built and hang on
# their gates' outputs on the register tree afterwards.
set block [ord::get_db_block]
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

# The tiles' timing views carry their insertion delay, so the tree meets
# the tiles' registers and not their clock pins.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 30

foreach {pin net} $sram_clocks {
    $pin connect $net
}

# ------------------------------------------------------------------------
# Port budgets against the tree, and repair
# ------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/vihuela.func.sdc

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_clock_skew
foreach group {core_clk ring_clk} {
    report_checks -path_delay max -path_group $group -format full_clock_expanded -fields {fanout cap slew}
    report_checks -path_delay min -path_group $group -format full_clock_expanded -fields {fanout cap slew}
}

# clock arrival at each tile's pin, whose registers follow by the tile's
# insertion delay, and at its SRAM
foreach cell [get_cells -filter "ref_name == vihuela_tile" *] {
    set tile_clock [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    puts "[get_full_name $tile_clock]: [get_property $tile_clock arrival_max_rise] ps"
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"] {
    set sram_clock [get_pins -of_objects $cell -filter "name == clk"]
    puts "[get_full_name $sram_clock]: [get_property $sram_clock arrival_max_rise] ps"
}

# ------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------

write_db $::env(TOP_BUILD)/cts.odb
write_def $::env(TOP_BUILD)/cts.def
