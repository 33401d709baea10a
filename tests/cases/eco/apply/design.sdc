# Apply tests: one clock at the core's period

create_clock -name clk -period 680 [get_ports clk]
set_input_delay 100 -clock clk [get_ports in*]
set_output_delay 100 -clock clk [get_ports out*]
