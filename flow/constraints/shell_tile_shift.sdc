# Shell tile, scan shift mode

# Core clock driven by the tester
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source flow/constraints/shell_tile_ports.sdc

# Scan enable
# The tester switches scan_en at its own clock between shift and capture, so
# it is timed here from its port budget, for the shift and the capture cycles.
set_input_delay {*}$outside -max $outside_ps [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
