# ------------------------------------------------------------------------
# picture.tcl    Picture of a placed DEF
# ------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# cell outlines and pins, without the cells' own metal and the supply straps
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5
                 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(IMAGE)
