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
