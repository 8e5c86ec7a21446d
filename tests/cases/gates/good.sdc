# ------------------------------------------------------------------------
# good.sdc    Every endpoint of the gate case constrained
# ------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports {data_out flag_out}]
set_load 4 [get_ports {data_out flag_out}]
