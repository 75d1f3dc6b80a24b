# Table miss case constraints
create_clock -name vclk -period 1000
set_input_delay 100 -clock vclk [get_ports in_t]
set_output_delay 100 -clock vclk [get_ports out_t]
