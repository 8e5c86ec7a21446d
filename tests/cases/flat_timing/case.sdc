# written by tests/cases/flat_timing/make_flat_cases.py
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_input_delay 300 -clock core_clk [get_ports {ce we addr[*]}]
set_output_delay 100 -clock core_clk [get_ports {q[*]}]
set_load 4 [all_outputs]
