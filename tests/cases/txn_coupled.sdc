# Coupled case constraints
create_clock -name vclk -period 1000
set_input_delay 500 -clock vclk [get_ports in_v]
set_output_delay 300 -clock vclk [get_ports out_v]
