# Exhausted case constraints
create_clock -name vclk -period 1000
set_input_delay 500 -clock vclk [get_ports {in_a in_b}]

# Leave the path through crit the worst, with about 73 ps of setup slack at the slow corner
set_output_delay 362 -clock vclk [get_ports out_crit]
