# Chain case constraints
create_clock -name vclk -period 1000

# Start the path through crit_b 2 ps earlier, so that after every flip the paths through crit_a, crit_b and crit_c
# stay in that order, each more than 1 ps from the next
set_input_delay 500 -clock vclk [get_ports {in_a in_c}]
set_input_delay 498 -clock vclk [get_ports in_b]
set_output_delay 362 -clock vclk [get_ports out_e]
