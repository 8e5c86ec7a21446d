# ------------------------------------------------------------------------
# libraries.tcl    Liberty of the top level at its corners
# ------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set vt_names {R RVT L LVT SL SLVT}

proc read_corner {corner args} {
    global platform vt_names
    foreach vt $::env(TOP_VT_TAGS) {
        set name [dict get $vt_names $vt]
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
        }
        read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$args $platform/lib/NLDM/fakeram7_256x256.lib
    read_liberty {*}$args [string map [list @CORNER@ $corner] $::env(TILE_LIB)]
}

# One corner (TOP_CORNER, SS by default), or every corner of TOP_CORNERS in
# one session, so that repairs see setup at SS and hold at FF at once. The
# SRAM has a typical view only, which serves at every corner.
if {[info exists ::env(TOP_CORNERS)] && [llength $::env(TOP_CORNERS)] > 1} {
    set corners $::env(TOP_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        read_corner $corner -corner $corner
    }
} else {
    set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
    set corners [list $corner]
    read_corner $corner
}
