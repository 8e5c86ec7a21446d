# ------------------------------------------------------------------------
# final.tcl    Filler cells, last checks and the final files of the top
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/open_stage.tcl

filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

drt::check_drc -output_file $::env(TOP_BUILD)/final_drc.rpt
set faults [top_check_wiring]
if {$faults} {
    error "final: $faults wiring faults"
}

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
