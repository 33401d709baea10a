# Timing repair after the clock tree

# Re-read the SDC, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# Repair setup and hold, then legalize what moved
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
