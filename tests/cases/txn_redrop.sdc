# Re-route drop case constraints
create_clock -name vclk -period 1000
set_input_delay 500 -clock vclk [get_ports in_n]
set_output_delay 300 -clock vclk [get_ports out_n]

# Start the path through crit_c about 6 ps above the path through far at the slow corner
set_input_delay 500 -clock vclk [get_ports in_c]
set_output_delay 284 -clock vclk [get_ports out_c]
