# ------------------------------------------------------------------------
# libraries.tcl    Liberty of the top level at one corner
# ------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
set vt_names {R RVT L LVT SL SLVT}

foreach vt $::env(TOP_VT_TAGS) {
    set name [dict get $vt_names $vt]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty [string map [list @CORNER@ $corner] $::env(TILE_LIB)]
