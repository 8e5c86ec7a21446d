# ------------------------------------------------------------------------
# final.tcl    Layout checks and files of an ECO 2 step
# ------------------------------------------------------------------------

# The spliced DEF is read as it stands: the fill stays as the spare base
# placed it, so no filler is placed again.
source flow/top/lef.tcl
source $::env(TOP_PNR_HOOKS)
read_def $::env(DEF_FILE)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set block [ord::get_db_block]
if {[info exists ::env(INSTANCES)] && [llength [$block getInsts]] != $::env(INSTANCES)} {
    error "final: [llength [$block getInsts]] instances, the spare base has $::env(INSTANCES)"
}

drt::check_drc -output_file $::env(DRC_REPORT)
set handle [open $::env(DRC_REPORT)]
set markers [regexp -all {violation type} [read $handle]]
close $handle
set faults [top_check_wiring]
set antennas [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "final: $markers DRC markers, $faults wiring faults, $antennas antenna violations"

# Between the steps, opens of pins still to be routed are expected.
if {$::env(CHECK_STRICT) && ($markers || $faults || $antennas)} {
    error "final: the layout is not clean"
}

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
