# ------------------------------------------------------------------------
# vihuela.shift.sdc    Scan shift mode of the top level
# ------------------------------------------------------------------------
# Times in ps, loads in fF.

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------

# Shift mode: both clock muxes select scan_clk, the resets are held inactive
# and the fabric and stream strobes are held at 0. scan_en stays free, so
# shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# ------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------

set reset_ports        [get_ports {core_rst_n ring_rst_n}]
set scan_inputs        [get_ports {scan_en scan_in[*]}]
set scan_outputs       [get_ports {scan_out[*]}]
set functional_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
                                   fabric_rdata[*] ring_in_data[*] ring_in_valid}]
set functional_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                                   fabric_wdata[*] fabric_waddr[*] fabric_we[*] fabric_raddr[*] fabric_re[*]
                                   ring_out_data[*] ring_out_valid}]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan chains, the tiles' and the top's own. scan_en is timed as an
# ordinary input, so these budgets cover shift and capture alike.
set_input_delay  {*}$scan_outside -max 4000 $scan_inputs
set_input_delay  {*}$scan_outside -min 0    $scan_inputs
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0    $scan_outputs

# functional ports
set_input_delay  {*}$scan_outside -max 4000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------

# The resets are held inactive past their synchronizers in this mode, but the
# synchronizers still take them on scan_clk. They have no clock of their own,
# so they are bounded to 1 ns as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
