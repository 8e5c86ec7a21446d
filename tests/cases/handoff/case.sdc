# ------------------------------------------------------------------------
# case.sdc    Signed-off constraints of the hand-off cases
# ------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# The top holds scan_en low in functional mode.
set_case_analysis 0 [get_ports scan_en]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

set_load 4 [all_outputs]

set outside [at_mean_arrival core_clk]
set inputs  [get_ports {rst select stim_valid reg_req drain_ready scan_in*}]
set outputs [get_ports {frame_we frame_re busy drain_valid drain_last scan_out*}]
set_input_delay  {*}$outside -max 150 $inputs
set_input_delay  {*}$outside -min 30  $inputs
set_output_delay {*}$outside -max 100 $outputs
set_output_delay {*}$outside -min -10 $outputs
