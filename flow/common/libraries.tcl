# ------------------------------------------------------------------------
# libraries.tcl    Timing libraries, and cell views for a new design
# ------------------------------------------------------------------------

# A saved stage carries its own LEF, so only a fresh design reads them.
if {![info exists read_views] || $read_views} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
