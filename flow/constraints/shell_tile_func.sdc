# Shell tile, functional mode

# Core clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The layout flow sets scan_en_free, so that repair also sees the shift paths.
if {![info exists scan_en_free]} {
    # Hold scan_en low, because the tester shifts only in shift mode
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Give scan_en seven core periods, because it only switches around a
    # shift, where the clock period is 5 ns
    set_multicycle_path -setup 7 -from [get_ports scan_en]
    # Keep the hold check of scan_en at its launch edge
    set_multicycle_path -hold 6 -from [get_ports scan_en]
}

source flow/constraints/shell_tile_ports.sdc
