# ------------------------------------------------------------------------
# unmatched.sdc    Two queries of the gate case that match nothing
# ------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports {data_out flag_out}]

# a misspelled port among good ones, and a filter that keeps nothing
set_load 4 [get_ports {data_out flag_output}]
set_false_path -to [get_cells -filter "ref_name == SDFHx1_ASAP7_75t_R" *]
