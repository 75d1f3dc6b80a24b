# Antenna case constraints
create_clock -name vclk -period 10
set_input_delay 1 -clock vclk [get_ports in_t]
set_output_delay 1 -clock vclk [get_ports out_t]
