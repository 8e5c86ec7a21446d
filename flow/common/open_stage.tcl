# ------------------------------------------------------------------------
# open_stage.tcl    Load a saved stage with its timing setup
# ------------------------------------------------------------------------

set read_views 0
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)

# A stage after the clock tree sets clock_tree_built before it sources this
# file, so that the clocks are propagated and the port budgets count from
# the mean arrival at the registers.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# The functional constraints hold scan_en at 0. The flow's own stages time
# it, so that repairs see the shift paths too; reports and views keep the
# constraints as read. A freed input switches only in shift, at a tenth of
# the functional rate, so its paths get ten cycles for setup and hold as
# usual.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    if {[info exists ::env(FREE_INPUTS)]} {
        foreach port $::env(FREE_INPUTS) {
            unset_case_analysis [get_ports $port]
            set_multicycle_path 10 -setup -from [get_ports $port]
            set_multicycle_path 9  -hold  -from [get_ports $port]
        }
    }
}

read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# delay cells that a later implementation gives back to repair
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_DELAY_CELLS)
}
