# ------------------------------------------------------------------------
# cts.tcl    Clock tree from the root gate, then timing repair
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/open_stage.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Root gate beside the clock pin
# ------------------------------------------------------------------------

# The clock port drives the root gate alone. It is placed in the row under
# the pin and locked there, so that the whole tree hangs below it and the
# top sees one gate input at the pin.
set clock_port [$block findBTerm $::env(CLOCK_PORT)]
set loads [[$clock_port getNet] getITerms]
if {[llength $loads] != 1 || ![string match ICG* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "cts: $::env(CLOCK_PORT) must drive exactly one clock gate"
}
set root [[lindex $loads 0] getInst]

set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set best ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$best eq "" || abs([$box yMax] - $pin_y) < abs([[$best getBBox] yMax] - $pin_y)} {
        set best $row
    }
}
set site  [[$best getSite] getWidth]
set box   [$best getBBox]
set width [[$root getMaster] getWidth]
set x [expr {[$box xMin] + round(double($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
$root setOrient [$best getOrient]
$root setLocation $x [$box yMin]
$root setPlacementStatus LOCKED
detailed_placement
set micron [$block getDbUnitsPerMicron]
puts "cts: [$root getName] at [expr {double($x) / $micron}] [expr {double([$box yMin]) / $micron}] um"

# ------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The tree's trunks go on
# M5, at 19 ohm/um, which the estimate follows from here on.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set tree_options [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
    lappend tree_options -buf_list $::env(CTS_BUFFERS)
}
clock_tree_synthesis {*}$tree_options
report_cts

# The port budgets follow the tree from here: the constraints are read
# again with the clocks propagated.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Slack beyond the setup margin given back for power, where the plan asks
if {[info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) ne ""} {
    repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUT)
