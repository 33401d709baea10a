# Closure of the routed layout: threshold swaps on the paths that miss, then timing repair of what is left

# Repair settings of a speed grade, where the level names them
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    set ::grade_stage droute
    source $::env(REPAIR_SETTINGS_TCL)
}
source $::env(COMMON_DIR)/vt_swap_paths.tcl
source $::env(ROUTED_REPAIR_TCL)

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when they are
# read. The repair's own changes move the mean, and the final report and sign-off pick again on the repaired tree,
# where another register can stand a few ps apart. With ROUTED_REPICK = 1 the constraints are read again after the
# repair, and the repair runs once more against the new pick.
if {[info exists ::env(ROUTED_REPICK)] && $::env(ROUTED_REPICK) eq "1"} {
    set ::clock_tree_built 1
    source $::env(RESULTS_DIR)/1_2_yosys.sdc
    puts "routed_closure: port budgets picked again on the repaired tree"
    source $::env(ROUTED_REPAIR_TCL)
}
