# Shell tile pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# Take the pair and the heights in on the south edge, which faces the spine
set_io_pin_constraint -region bottom:* \
    -pin_names [get_ports {dsp_* hgt_* lane_enable*}]

# Bring clock and reset in at the middle of the spine edge, nearest the top's trees
set middle [expr {$width / 2}]
set_io_pin_constraint -region bottom:[expr {$middle - 2}]-[expr {$middle + 2}] \
    -pin_names [get_ports {clk rst_n}]

# Send results out east, toward the result edge
set_io_pin_constraint -region right:* -pin_names [get_ports res_*]

# Keep scan on the north edge, clear of the busy spine edge
set_io_pin_constraint -region top:* -pin_names [get_ports scan_*]
