# ------------------------------------------------------------------------
# views.tcl    Hand-off views of the routed top at one corner
# ------------------------------------------------------------------------

# The clocks are propagated through the tree, so that the timing view
# gives the top's own insertion delay as its clock tree path. The session
# reads the views' constraints alone, without set_driving_cell, so that no
# arc counts the clock port's driver.
set ::clock_tree_built 1
set ::env(TOP_KEEP_CASES) 1
source flow/top/open_stage.tcl


top_extract $platform/rcx_patterns.rules

set views $::env(TOP_VIEWS)
write_timing_model -library_name vihuela_$corner $views/vihuela_$corner.lib

# the corner-free views come with the slow corner's session
if {$corner eq "SS"} {
    write_abstract_lef $views/vihuela.lef
    write_sdc $views/vihuela.sdc
    extract_parasitics
    write_spef $views/vihuela_$corner.spef
}
