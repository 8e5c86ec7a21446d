# ------------------------------------------------------------------------
# unconstrained.sdc    An output of the gate case without a delay
# ------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
set_load 4 [get_ports {data_out flag_out}]
