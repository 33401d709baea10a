# Stage timing report of one mode at one corner, as sign-off times them: the mode's own constraints, with the scan
# enable held as the mode holds it, and one corner loaded, so that the port budgets' reference register is picked at
# that corner alone

set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
source $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index $stage 0] >= 5} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}

# Summaries
set out $::env(REPORT_FILE)
report_worst_slack -max -digits 1 > $out
report_tns -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_design_area >> $out

# Worst path of each failing endpoint, for the split by unit
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max 0 -format end -digits 1 > $out.ends

# Full paths of the worst few
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out.paths
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out.paths
