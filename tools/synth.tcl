# ------------------------------------------------------------------------
# synth.tcl    Synthesis of one block with gatesyn
# ------------------------------------------------------------------------

set top     $::env(TOP)
set out     $::env(OUT_DIR)
set threads $::env(THREADS)

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# The first library sets the units (ps, fF).
read_liberty {*}$::env(LIB_FILES)

# Flops without a scan twin stay out, so that every flop is a DFFHQN that
# the flow can swap for an SDFH after the floorplan.
set no_scan_twin {DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_dont_use [concat $no_scan_twin $::env(DONT_USE_CELLS)]

# ------------------------------------------------------------------------
# Design and settings
# ------------------------------------------------------------------------

read_rtl -top $top {*}$::env(RTL_FILES)

# Registers keep their names and stay, constant or equal ones too, so that
# the scan count and the register-by-register proofs follow the RTL.
set_register_policy keep
set_keep_registers

set_thread_count $threads

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# ------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------

synthesize -stages $out/synth_stages

report_results          > $out/synth_results.txt
report_estimate         > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt
report_design_area      > $out/synth_area.txt
write_netlist -flat $out/synth.v
