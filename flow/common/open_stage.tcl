# ------------------------------------------------------------------------
# open_stage.tcl    Load a saved stage with its timing setup
# ------------------------------------------------------------------------

set read_views 0
source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(STAGE_IN)

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# The functional constraints hold scan_en at 0. The flow's own stages time
# it, so that repairs see the shift paths too; reports and views keep the
# constraints as read.
if {[info exists ::env(FREE_INPUTS)]} {
    foreach port $::env(FREE_INPUTS) {
        unset_case_analysis [get_ports $port]
    }
}
