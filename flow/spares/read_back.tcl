# ------------------------------------------------------------------------
# read_back.tcl    Spliced spare DEF back into a database, checked
# ------------------------------------------------------------------------

source $::env(SPARES_PNR_HOOKS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]

# A DEF carries neither connection rules nor dont_touch, and the fill and
# the repairs that come later need both.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
set ties 0
foreach net [$block getNets] {
    if {[regexp {^spare_c[0-9]+_tie_} [$net getName]]} {
        $net setDoNotTouch 1
        incr ties
    }
}

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

drt::check_drc -output_file $::env(DRC_REPORT)
set handle [open $::env(DRC_REPORT)]
set markers [regexp -all {violation type} [read $handle]]
close $handle
set faults [spares_check_wiring]
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "spares: $spares spares and $ties tie nets, $markers DRC markers, $faults wiring faults,\
    $antennas antenna violations"
if {$markers || $faults || $antennas} {
    error "spares: the spliced layout is not clean"
}
write_db $::env(STAGE_OUT)
