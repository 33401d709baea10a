# Shell tester functional mode of a speed grade, whose core period CORE_PERIOD_PS gives

# Core clock
source flow/constraints/grade_period.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 20 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10% instead of 5%, because their only timing view is typical
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set ring_reference [at_mean_arrival ring_clk]

# Ray and pair ports
set ray_pair_inputs [get_ports {ray_valid ray_slot* ray_data* pair_valid pair_slot* pair_base* pair_tag*}]
set_input_delay {*}$core_reference -max 270 $ray_pair_inputs
set_input_delay {*}$core_reference -min 0 $ray_pair_inputs
set_output_delay {*}$core_reference -max 270 [get_ports {ray_ready pair_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {ray_ready pair_ready}]

# Fill port
set fill_inputs [get_ports {fill_valid fill_addr* fill_data*}]
set_input_delay {*}$core_reference -max 340 $fill_inputs
set_input_delay {*}$core_reference -min 0 $fill_inputs
set_output_delay {*}$core_reference -max 340 [get_ports fill_ready]
set_output_delay {*}$core_reference -min 0 [get_ports fill_ready]

# Result port
set result_outputs [get_ports {res_valid* res_tag* res_group* res_lower* res_upper*}]
set_output_delay {*}$core_reference -max 305 $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

# Control ring ports, half the ring period
set ring_budget [expr {$ring_period / 2}]
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out]

# Scan chains
# Bits 0 to 15 pass straight through to the tiles and 16 to 18 are the top's core chains, all on clk. Bit 19 is the
# ring chain. With scan_en held low the core chains carry no data, and the tester times them in shift mode, so in
# this mode they take only 5% of the period outside. Chains 0 to 15 cross the die from the north edge to the far
# tiles, and at half the period they missed by up to 282 ps on paths that never carry data here.
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set core_scan_budget [expr {$core_period / 20}]
set_input_delay {*}$core_reference -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_reference -max $ring_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_reference -max $ring_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[19]}]

# Scan enable
# Hold scan_en low, because the tester shifts only in shift mode, where it is
# timed at the tester clock. The layout flow sets scan_en_free and gives it no
# delay, so that its tree is built by electrical repair alone.
if {![info exists scan_en_free]} {
  set_input_delay {*}$core_reference -max $core_scan_budget [get_ports scan_en]
  set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}

# Core reset
# rst_n is asynchronous to clk and enters a three-stage synchronizer. Bound its wire to one core period, so that the
# synchronizer's count of cycles holds, and leave out the hold check, which has no meaning for an asynchronous edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Ring to core crossing
# The configuration reaches the core as data held stable behind a request that passes a two-flop synchronizer.
# Bound the data to one core period, so that it settles before the synchronized request can sample it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring crossing
# Counter snapshots and the core's request and acknowledge cross back the same way. Bound them to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

