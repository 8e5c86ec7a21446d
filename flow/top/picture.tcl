# ------------------------------------------------------------------------
# picture.tcl    Layout picture of the top from its DEF
# ------------------------------------------------------------------------

source flow/top/lef.tcl
read_def $::env(TOP_DEF)

# A placement is drawn as cells and macro outlines, without wires or the
# mesh. A routed top (TOP_WIRES set) shows its signal wires, without the
# supply nets. The picture is drawn large, since the viewer skips cells of
# a few pixels, and is scaled down afterwards.
set options {}
if {[info exists ::env(TOP_WIRES)]} {
    set hidden {Nets/Power Nets/Ground}
} else {
    set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/V6 Layers/M7
                Layers/V7 Layers/M8 Layers/V8 Layers/M9 Layers/V9 Layers/Pad}
}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
lappend options -display_option {Misc/Instances/Blockages false}
save_image {*}$options -width 6000 $::env(TOP_IMAGE)
