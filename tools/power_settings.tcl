# Power pricing of the layout steps

# Price the power of random inputs in placement and repair. The test ends with each session, so every stage sources
# this again; the price is kept in the database, and so is the spending of slack, which each stage sets anew. Setup
# repair spends the slack beyond its target on power only in the stages that POWER_SPEND_SLACK names (place, tree,
# route); the caller names its stage in power_stage, placement by default.
if {[info exists ::env(POWER_WEIGHT)] && $::env(POWER_WEIGHT) ne ""} {
    if {![info exists ::power_stage]} {
        set ::power_stage place
    }
    set spend_stages {}
    if {[info exists ::env(POWER_SPEND_SLACK)]} {
        set spend_stages $::env(POWER_SPEND_SLACK)
    }
    set spend [expr {[lsearch -exact $spend_stages $::power_stage] >= 0}]
    set_power_test -vectorless
    set_opt_config -area_per_power $::env(POWER_WEIGHT) -spend_slack $spend
    puts "power_settings: $::power_stage, power priced at $::env(POWER_WEIGHT) % of area for 1 % of power, vectorless, slack spent $spend"
}
