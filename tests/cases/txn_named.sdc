# Named window case constraints
create_clock -name vclk -period 1000
set_input_delay 500 -clock vclk [get_ports in_a]

# Leave the path through crit_a the only timed one, with about 50 ps of setup slack at the slow corner
set_output_delay 362 -clock vclk [get_ports out_a]
