# Timing repair on the routed layout

# Repair setup and hold on extracted parasitics to the variant's margins, route and extract again, and take back
# rounds that lose. Late long nets are first routed again on faster layers, which mends the nets that a fresh global
# route took round the crowded band. The repair prices a selection of nets exactly and the rest quickly, unless the
# variant asks for every net priced exactly (ROUTED_EXACT_EXTRACTION = 1). With ROUTED_ALL_GAINS = 1 it routes a
# round for any gain, and at the end of a narrow miss it may also shorten late nets and move late registers' clocks.
set routed_extract_args [list -ext_model_file $::env(RCX_RULES)]
if {[info exists ::env(ROUTED_EXACT_EXTRACTION)] && $::env(ROUTED_EXACT_EXTRACTION) eq "1"} {
    lappend routed_extract_args -exact
}
set routed_repair_options {}
if {[info exists ::env(ROUTED_ALL_GAINS)] && $::env(ROUTED_ALL_GAINS) eq "1"} {
    lappend routed_repair_options -all_gains
}
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args $routed_extract_args {*}$routed_repair_options
report_worst_slack -max
report_worst_slack -min
