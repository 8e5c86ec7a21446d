# ------------------------------------------------------------------------
# vihuela_tile.func.sdc    Tile constraints in functional mode
# ------------------------------------------------------------------------
# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The top holds scan_en low in functional mode, so shift paths and the
# clock gates' test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 4  [get_ports {frame_wdata* frame_waddr* frame_we frame_raddr* frame_re}]

# The top's wires start at the pins, so the outputs get a slew limit of
# their own.
set_max_transition 100 [all_outputs]

# ------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

# control, stimulus and register port, from the top's registers nearby
set near_inputs [get_ports {rst select stim_* reg_req reg_write reg_addr* reg_wdata* drain_ready}]
set_input_delay {*}$outside -max 150 $near_inputs
set_input_delay {*}$outside -min 30  $near_inputs

set near_outputs [get_ports {reg_rdata* drain_valid drain_data* drain_last busy}]
set_output_delay {*}$outside -max 100 $near_outputs
set_output_delay {*}$outside -min -10 $near_outputs

# expected slice, straight from the SRAM's read bus
set_input_delay {*}$outside -max 260 [get_ports expect_slice*]
set_input_delay {*}$outside -min 46  [get_ports expect_slice*]

# frame interface, through the top's port buffers
set_input_delay  {*}$outside -max 450 [get_ports frame_rdata*]
set_input_delay  {*}$outside -min 10  [get_ports frame_rdata*]
set frame_outputs [get_ports {frame_wdata* frame_waddr* frame_we frame_raddr* frame_re}]
set_output_delay {*}$outside -max 450 $frame_outputs
set_output_delay {*}$outside -min 10  $frame_outputs

# scan ports, through the top's port buffers
set_input_delay  {*}$outside -max 550 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 10  [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 10  [get_ports scan_out*]
