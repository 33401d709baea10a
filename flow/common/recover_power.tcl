# Power recovery after global routing

# Downsize cells and raise their threshold where paths have slack beyond the recovery margin, then route again what
# the changes touched
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(POWER_RECOVERY_MARGIN) -verbose
global_route -end_incremental
