# Repair settings of the layout tool for a speed grade

# With GRADE_EFFORT (normal, high or top), the session's repairs work at that effort; the setting is not kept in the
# database, so every stage that repairs sources this file. Unset, the tool's default stands.
if {[info exists ::env(GRADE_EFFORT)] && $::env(GRADE_EFFORT) ne ""} {
    set_effort $::env(GRADE_EFFORT)
    puts "grade_settings: effort $::env(GRADE_EFFORT)"
}

# With GRADE_AREA_PER_PERIOD, the repairs value 1 % of the period at that many percent of area (the tool's default
# is 1.2 far from the target); with GRADE_CLOSE_REACHABLE = 1, a repair that leaves the clock missed still closes the
# ends within reach. Both are kept in the database.
# GRADE_ROUTED_AREA_PER_PERIOD, where set, takes its place in the repair of the routed layout (stage droute).
set grade_area_per_period ""
if {[info exists ::env(GRADE_AREA_PER_PERIOD)]} {
    set grade_area_per_period $::env(GRADE_AREA_PER_PERIOD)
}
if {[info exists ::grade_stage] && $::grade_stage eq "droute" && [info exists ::env(GRADE_ROUTED_AREA_PER_PERIOD)] \
        && $::env(GRADE_ROUTED_AREA_PER_PERIOD) ne ""} {
    set grade_area_per_period $::env(GRADE_ROUTED_AREA_PER_PERIOD)
}
if {$grade_area_per_period ne ""} {
    set_opt_config -area_per_period $grade_area_per_period
    puts "grade_settings: 1 % of period worth $grade_area_per_period % of area"
}
if {[info exists ::env(GRADE_CLOSE_REACHABLE)] && $::env(GRADE_CLOSE_REACHABLE) ne ""} {
    set_opt_config -close_reachable $::env(GRADE_CLOSE_REACHABLE)
    puts "grade_settings: close reachable ends $::env(GRADE_CLOSE_REACHABLE)"
}

# With GRADE_VT_SWAP naming the stage (tree, route), that stage's repairs may move cells to another threshold
# voltage; the sizing rules otherwise keep the one that synthesis chose. The setting is kept in the database, so a
# stage that is not named sets it back.
if {[info exists ::env(GRADE_VT_SWAP)] && [info exists ::grade_stage]} {
    set swap [expr {[lsearch -exact $::env(GRADE_VT_SWAP) $::grade_stage] >= 0}]
    set_opt_config -keep_sizing_vt [expr {!$swap}]
    puts "grade_settings: $::grade_stage, threshold swaps [expr {$swap ? {allowed} : {held}}]"
}
