# ------------------------------------------------------------------------
# final.tcl    Filler cells, last checks and the final files
# ------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/open_stage.tcl

# Every gap of every row gets a filler, so that the wells and implants run
# unbroken from tap to tap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# checks of the filled layout
drt::check_drc -output_file $::env(TILE_DIR)/final_drc.rpt
set faults [check_wiring]
if {$faults} {
    error "final: $faults wiring faults"
}

write_db      $::env(STAGE_OUT)
write_def     [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
