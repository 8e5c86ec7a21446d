# ------------------------------------------------------------------------
# read_def.tcl    Spliced DEF back into a database
# ------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/libraries.tcl
read_def $::env(DEF_FILE)

# A DEF carries no connection rules, and the fillers that come next need
# them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

drt::check_drc -output_file $::env(DRC_REPORT)
set faults [check_wiring]
if {$faults} {
    error "read_def: $faults wiring faults"
}
write_db $::env(STAGE_OUT)
