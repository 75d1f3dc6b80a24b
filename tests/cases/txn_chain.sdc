# Chain case constraints
create_clock -name vclk -period 1000

# Start the paths through crit_b and crit_c 1.5 and 3 ps earlier, so that at both corners the paths through crit_a,
# crit_b and crit_c stay in that order after every route, each at least 1.4 ps from the next
set_input_delay 500 -clock vclk [get_ports in_a]
set_input_delay 498.5 -clock vclk [get_ports in_b]
set_input_delay 497 -clock vclk [get_ports in_c]
set_output_delay 362 -clock vclk [get_ports out_e]
