# Global routing again, ahead of detailed routing

# Route every net again from the start, in a session of its own and with the level's layer settings. The
# incremental routes behind the repairs of global routing end their rounds once every edge is within its raw
# capacity. On the top's third base they left 1,082 tracks over the adjusted capacity, where a fresh route of the
# same database left 358. Nets are not weighed by slack here, because with that weight the same route ended with
# 584 tracks where it ended with 383 without. The timing that the fresh route costs is repaired after detailed
# routing.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -critical_nets_percentage 0 -verbose
