# Closure of the routed layout: threshold swaps on the paths that miss, then timing repair of what is left

# Repair settings of a speed grade, where the level names them
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    set ::grade_stage droute
    source $::env(REPAIR_SETTINGS_TCL)
}
source $::env(COMMON_DIR)/vt_swap_paths.tcl
source $::env(ROUTED_REPAIR_TCL)
