# Setup repair after detailed placement

# Repair settings of a speed grade, where the level names them (grade_settings.tcl)
if {[info exists ::env(REPAIR_SETTINGS_TCL)] && $::env(REPAIR_SETTINGS_TCL) ne ""} {
    set ::grade_stage place
    source $::env(REPAIR_SETTINGS_TCL)
}

estimate_parasitics -placement
report_worst_slack -max
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
