# ------------------------------------------------------------------------
# vihuela.func.sdc    Functional mode of the top level
# ------------------------------------------------------------------------
# Times in ps, loads in fF.

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# ------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------

# Functional mode: the clock muxes select core_clk and ring_clk, and the
# scan flops take their functional data.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

set stream_inputs   [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs  [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set fabric_inputs   [get_ports {fabric_rdata[*]}]
set fabric_outputs  [get_ports {fabric_wdata[*] fabric_waddr[*] fabric_we[*] fabric_raddr[*] fabric_re[*]}]
set ring_inputs     [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs    [get_ports {ring_out_data[*] ring_out_valid}]

# scan bits 208 and 209 are the ring_clk chains, the rest run on core_clk
set scan_core_inputs  {}
set scan_core_outputs {}
for {set bit 0} {$bit < 208} {incr bit} {
    lappend scan_core_inputs  [get_ports "scan_in\[$bit\]"]
    lappend scan_core_outputs [get_ports "scan_out\[$bit\]"]
}
set scan_ring_inputs  [get_ports {scan_in[208] scan_in[209]}]
set scan_ring_outputs [get_ports {scan_out[208] scan_out[209]}]

# ------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]
set_load 4  $fabric_outputs

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# SoC streams
set_input_delay  {*}$core_outside -max 500 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 500 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# fabric frame interface
set_input_delay  {*}$core_outside -max 400 $fabric_inputs
set_input_delay  {*}$core_outside -min 0   $fabric_inputs
set_output_delay {*}$core_outside -max 400 $fabric_outputs
set_output_delay {*}$core_outside -min 0   $fabric_outputs

# register ring
set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# scan ports: scan_in reaches the first flop of each of the top's chains in
# this mode too, while scan_out stays at 0 behind its gate
set_input_delay  {*}$core_outside -max 500 $scan_core_inputs
set_input_delay  {*}$core_outside -min 0   $scan_core_inputs
set_output_delay {*}$core_outside -max 500 $scan_core_outputs
set_output_delay {*}$core_outside -min 0   $scan_core_outputs
set_input_delay  {*}$ring_outside -max 500 $scan_ring_inputs
set_input_delay  {*}$ring_outside -min 0   $scan_ring_inputs
set_output_delay {*}$ring_outside -max 500 $scan_ring_outputs
set_output_delay {*}$ring_outside -min 0   $scan_ring_outputs

# ------------------------------------------------------------------------
# Ring and core crossings
# ------------------------------------------------------------------------

# ring_clk and core_clk are asynchronous. Every path between them is a ring
# node handshake (request and acknowledge into two-flop synchronizers, data
# held while the request is seen), so each is bounded to 1 ns for the
# synchronizers' settling time and hold between the clocks is meaningless.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge and the read data return the same way into ring_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------

# core_rst_n is asserted and released through a two-flop synchronizer on
# core_clk, and only the synchronized reset closes the stream ports, just
# after edge A + 1. The pin reaches nothing but the synchronizer's first
# stage, so it has no clock of its own and is bounded to 1 ns instead.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_rst_n passes a two-flop synchronizer on ring_clk in the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
