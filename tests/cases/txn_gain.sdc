# Gain case constraints
create_clock -name vclk -period 1000
set_input_delay 500 -clock vclk [get_ports in_g]
set_output_delay 362 -clock vclk [get_ports out_g]

# Give the path from in_h the worst hold slack, far from its setup limit
set_input_delay 100 -clock vclk [get_ports in_h]
set_output_delay 0 -clock vclk [get_ports out_h]
