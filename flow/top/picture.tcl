# ------------------------------------------------------------------------
# picture.tcl    Layout picture of the top from its DEF
# ------------------------------------------------------------------------

source flow/top/lef.tcl
read_def $::env(TOP_DEF)

# Cells and macro outlines without wires or the mesh. The picture is drawn
# large, since the viewer skips cells of a few pixels, and is scaled down
# afterwards.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Blockages false}
save_image {*}$options -width 6000 $::env(TOP_IMAGE)
