# Timing repair after the clock tree

# Repair settings of a speed grade, where the level names them (grade_settings.tcl)
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    set ::grade_stage tree
    source $::env(REPAIR_SETTINGS_TCL)
}

# Re-read the SDC, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# Start the scan chains beside the port budgets' reference register, where the level asks for it (scan_head.tcl)
if {[info exists ::env(SCAN_HEAD_CHAINS)] && $::env(SCAN_HEAD_CHAINS) ne ""} {
    source $::env(COMMON_DIR)/scan_head.tcl
    estimate_parasitics -placement
}

# Repair setup without credit for the clock path that launch and capture
# share, where the level's timing view is read without that credit
if {[env_var_equals REPAIR_WITHOUT_CRPR 1]} {
    sta::set_crpr_enabled 0
    repair_timing_helper -setup
    sta::set_crpr_enabled 1
}

# Repair setup and hold, then legalize what moved
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
