# Shell tile, functional mode of a speed grade, whose core period CORE_PERIOD_PS gives

# Core clock
source flow/constraints/grade_period.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source flow/constraints/shell_tile_ports.sdc

# Hold scan_en low in sign-off, because the tester shifts only in shift mode.
# The layout flow sets scan_en_free and gives scan_en no delay, so that its
# tree is built by electrical repair alone. Unlike the 1.47 GHz constraints,
# the flow keeps the scan inputs' full port budget: at the grade's period it
# leaves 125 ps inside the tile after the uncertainty, and hold repair on those
# paths must stay within it.
if {![info exists scan_en_free]} {
    set_input_delay {*}$outside -max $outside_ps [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_en]
}
