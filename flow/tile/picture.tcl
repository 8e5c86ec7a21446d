# ------------------------------------------------------------------------
# picture.tcl    Picture of a placed or routed DEF
# ------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# A placement is drawn as cell outlines and pins, without the cells' own
# metal and the supply straps; HIDDEN names other controls to turn off.
if {[info exists ::env(HIDDEN)]} {
    set hidden $::env(HIDDEN)
} else {
    set hidden {Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5
                Nets/Power Nets/Ground}
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(IMAGE)
