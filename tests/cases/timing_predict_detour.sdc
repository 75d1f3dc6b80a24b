# Detour case constraints
create_clock -name vclk -period 1000
set_input_delay 500 -clock vclk [get_ports {in_a in_b in_c in_w}]
set_output_delay 0 -clock vclk [get_ports out_spare]

# Leave the path through other_sink about 3 ps tighter than the path through mover
set_output_delay 362 -clock vclk [get_ports out_mover]
set_output_delay 365.5 -clock vclk [get_ports out_other]
