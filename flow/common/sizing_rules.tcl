# Sizing rules

# Keep the threshold voltage that synthesis chose for each cell. Repair
# otherwise swaps thousands of cells to SLVT, which costs no area but
# takes the routed tile past the SLVT limit.
set_opt_config -keep_sizing_vt true
