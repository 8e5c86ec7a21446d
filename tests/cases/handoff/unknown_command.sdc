# ------------------------------------------------------------------------
# unknown_command.sdc    Hand-off case with a command that OpenSTA lacks
# ------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock core_clk -max 150 [get_ports {rst select stim_valid}]
set_output_delay_budget -clock core_clk -max 100 [get_ports busy]
