# ------------------------------------------------------------------------
# parasitics.tcl    Netlist and wires of one saved layout
# ------------------------------------------------------------------------

# Estimates take their units from the libraries, and their clock wires
# from the constraints.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The database keeps the kit's via resistances in ohms. The platform's RC
# script sets them again in kilohms, so it is read only for estimates.
switch $::env(CHECK_WIRES) {
    extracted {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(CHECK_SPEF)
    }
    placement -
    global_routing {
        set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
        read_sdc $::env(CHECK_SDC)
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -$::env(CHECK_WIRES) -spef_file $::env(CHECK_SPEF)
    }
    default {
        error "CHECK_WIRES is $::env(CHECK_WIRES), not extracted, placement or global_routing"
    }
}

write_verilog $::env(CHECK_NETLIST)
