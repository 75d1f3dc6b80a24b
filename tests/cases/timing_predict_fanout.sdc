# High-fanout case constraints
create_clock -name vclk -period 1000
set_input_delay 500 -clock vclk [get_ports {in_a in_b}]

# Leave every output with time to spare but the far sink's
set_output_delay 0 -clock vclk [get_ports out_*]
set_output_delay 250 -clock vclk [get_ports out_far]
