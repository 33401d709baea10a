# Timing repair on the routed layout

# Repair setup and hold on extracted parasitics to the variant's margins, route and extract again, and take back
# rounds that lose. Late long nets are first routed again on faster layers, which mends the nets that a fresh global
# route took round the crowded band.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
