# Shell tile, functional mode

# Core clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source flow/constraints/shell_tile_ports.sdc

# Hold scan_en low in sign-off, because the tester shifts only in shift mode.
# The layout flow sets scan_en_free and gives scan_en no delay, so that its
# tree is built by electrical repair alone. The top drives the scan inputs
# straight from its north-edge ports through about 150 ps of repeaters, so the
# flow gives them 200 ps outside in place of the 480 ps port budget, which
# leaves hold repair room on their paths under the flow's setup margin.
if {![info exists scan_en_free]} {
    set_input_delay {*}$outside -max $outside_ps [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_input_delay {*}$outside -max 200 [get_ports scan_in*]
}
