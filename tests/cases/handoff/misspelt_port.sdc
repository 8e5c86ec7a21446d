# ------------------------------------------------------------------------
# misspelt_port.sdc    Hand-off case with a port name that matches nothing
# ------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock core_clk -max 150 [get_ports {rst selekt stim_valid}]
set_output_delay -clock core_clk -max 100 [get_ports busy]
