# Timing case constraints
create_clock -name vclk -period 1000

# Make out_a critical and leave out_b with time to spare
set_input_delay 500 -clock vclk [get_ports {in_a in_b}]
set_output_delay 450 -clock vclk [get_ports out_a]
set_output_delay 0 -clock vclk [get_ports out_b]
