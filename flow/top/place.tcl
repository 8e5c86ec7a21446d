# ------------------------------------------------------------------------
# place.tcl    Port buffers, repair and legal placement of the top
# ------------------------------------------------------------------------

source flow/top/libraries.tcl
read_db $::env(TOP_BUILD)/scan_stitch.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M2-M7

# The functional constraints hold scan_en at 0, and a constant has no slew,
# so repair would leave its tree too weak for shift. It is freed here. It
# has no input delay in this mode, so its paths stay untimed.
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Ports under case analysis and the clock inputs get no buffer from
# buffer_ports, but each port that switches needs one. Repair would take
# these buffers out again, since the ports are constant or untimed in this
# mode, so they are kept.
set block [ord::get_db_block]
foreach {name cell} {scan_mode BUFx2_ASAP7_75t_R scan_en BUFx2_ASAP7_75t_R core_clk BUFx6f_ASAP7_75t_L
                     ring_clk BUFx6f_ASAP7_75t_L scan_clk BUFx6f_ASAP7_75t_L} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set buffer [insert_buffer -net $name -buffer_cell $cell \
        -buffer_name port_buffer_$name -net_name ${name}_buffered]
    set_dont_touch $buffer
}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

# The first global placement is kept, so that the port buffers and the
# chains' new wires move only what they pull.
global_placement -timing_driven -routability_driven -density 0.6 -incremental

# Each SRAM's clock gate goes right beside the macro's clock pin. The placer
# draws it to its enable logic in the centre instead, which leaves the far
# SRAMs on hundreds of um of gated clock; the enable is data and can be
# buffered. The smallest gate gives the macro's 25 fF pin a slew of some
# 400 ps at SS, so the gate is also made stronger.
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
        continue
    }
    set pin [[$inst findITerm clk] getBBox]
    set macro [$inst getBBox]
    foreach term [[[$inst findITerm clk] getNet] getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set gate [$term getInst]
        $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
        if {[$pin xMax] >= [$macro xMax]} {
            set x [expr {[$macro xMax] + 2 * $micron}]
        } else {
            set x [expr {[$macro xMin] - 2 * $micron - [[$gate getMaster] getWidth]}]
        }
        $gate setLocation $x [expr {[$pin yMin] - $micron}]
    }
}

# Each group's two credit flops and their clock gate go beside the tile's
# drain_ready pin, as the collector intends. The placer drew them to the
# queues at the centre, and drain_ready then crossed up to 500 um of the die
# within the tile's input budget, which set the top's setup slack once the
# register tree was delayed to the tiles.
foreach inst [$block getInsts] {
    if {![regexp {^u_collector\.queue\\?\[(\d+)\\?\]\.(credits|u_credit_gate)} [$inst getName] -> group]} {
        continue
    }
    set tile [$block findInst "group\[$group\].u_tile"]
    set pin [[$tile findITerm drain_ready] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 + [incr moved($group)] * 2 * $micron}]
    $inst setLocation $x [expr {[[$tile getBBox] yMax] + $micron}]
    puts "place: [$inst getName] beside group $group's drain_ready"
}

# a speed grade's own placement steps
if {[info exists ::env(TOP_GRADE)] && $::env(TOP_GRADE) ne ""} {
    source flow/grade/top_place.tcl
}

# ------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
foreach group {core_clk ring_clk} {
    report_checks -path_delay max -path_group $group -format full_clock_expanded -fields {fanout cap slew}
}
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format summary
report_check_types -max_slew -max_capacitance -violators
report_design_area

# every port must reach its cells through one buffer
set unbuffered {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set masters [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $masters] != 1 || ![string match BUF* [lindex $masters 0]]} {
        lappend unbuffered [$port getName]
    }
}
puts "ports without a buffer: [llength $unbuffered] [lrange $unbuffered 0 9]"

# scan_en must reach every scan enable pin through its buffer tree
proc walk_tree {net depth} {
    global tree
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            dict incr tree buffers
            walk_tree [[$inst findITerm Y] getNet] [expr {$depth + 1}]
        } else {
            dict lappend tree sinks $iterm
        }
    }
    dict set tree fanout [expr {max($fanout, [dict get $tree fanout])}]
    dict set tree depth  [expr {max($depth, [dict get $tree depth])}]
}
set tree {buffers 0 sinks {} fanout 0 depth 0}
walk_tree [$block findNet $::env(TOP_SCAN_ENABLE)] 0
set enables 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin ne "NULL" && ![[$inst getMaster] isBlock]} { incr enables }
}
set reached [llength [lsearch -all -inline [lmap iterm [dict get $tree sinks] { [$iterm getMTerm] getName }] SE]]
puts "scan_en tree: [dict get $tree buffers] buffers, [dict get $tree depth] levels,\
    largest fanout [dict get $tree fanout], $reached of $enables SE pins"
if {$reached != $enables} {
    error "place: [expr {$enables - $reached}] SE pins are off the scan_en tree"
}
puts "instances: [llength [$block getInsts]]"

# ------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------

write_db $::env(TOP_BUILD)/placed.odb
write_def $::env(TOP_BUILD)/placed.def
write_verilog $::env(TOP_BUILD)/placed.v
