# Shell tile derates and port budgets

# Derate every cell and net by 5% for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Load every output like one top-level buffer
set_load 4 [all_outputs]

# Drive every input through the top's buffer. Timing views are written with
# ideal_port_drive set, because the clock driver would otherwise enter every arc.
if {![info exists ideal_port_drive]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Each tile port is registered at both ends, with 480 ps outside for the
# top's wires and repeaters and 200 ps inside for the edge buffer and register.
set outside_ps 480

# The dispatch, height and reset inputs are launched by registers of the
# top, whose clock-to-output at FF is at least 27 ps after the early derate,
# so none of them changes sooner.
set inside_min_ps 25

# Dispatch bus and lane enables from the top's spine register
set_input_delay {*}$outside -max $outside_ps [get_ports {dsp_* lane_enable*}]
set_input_delay {*}$outside -min $inside_min_ps [get_ports {dsp_* lane_enable*}]

# Height beat from the crossbar output register
set_input_delay {*}$outside -max $outside_ps [get_ports hgt_*]
set_input_delay {*}$outside -min $inside_min_ps [get_ports hgt_*]

# Synchronous reset, registered on entry
set_input_delay {*}$outside -max $outside_ps [get_ports rst_n]
set_input_delay {*}$outside -min $inside_min_ps [get_ports rst_n]

# Result channel to the east-edge output register
set_output_delay {*}$outside -max $outside_ps [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# Scan ports, wired straight through the top from its own ports. No register
# launches them, so they take no minimum delay; with 25 ps, flat timing at FF
# missed hold by 4 ps from the top's scan_in to a tile's first scan flop.
set_input_delay {*}$outside -max $outside_ps [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_ps [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
