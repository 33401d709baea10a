# Shell tile, scan shift mode

# Core clock driven by the tester
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en high, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/shell_tile_ports.sdc
