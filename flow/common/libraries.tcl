# ------------------------------------------------------------------------
# libraries.tcl    Timing libraries, and cell views for a new design
# ------------------------------------------------------------------------

# A saved stage carries its own LEF, so only a fresh design reads them.
if {![info exists read_views] || $read_views} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
}

# One corner from LIB_FILES, or every corner of CORNERS from its own
# LIBS_<corner> list, so that repairs see setup and hold at once.
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}
