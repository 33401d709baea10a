# Power pricing of the layout steps

# Price the power of random inputs in placement and repair, and where asked let setup repair spend slack beyond
# its target on power. The test ends with each session, so every stage sources this again; the price is kept in the
# database.
if {[info exists ::env(POWER_WEIGHT)] && $::env(POWER_WEIGHT) ne ""} {
    set spend 0
    if {[info exists ::env(POWER_SPEND_SLACK)] && $::env(POWER_SPEND_SLACK) ne ""} {
        set spend $::env(POWER_SPEND_SLACK)
    }
    set_power_test -vectorless
    set_opt_config -area_per_power $::env(POWER_WEIGHT) -spend_slack $spend
    puts "power_settings: power priced at $::env(POWER_WEIGHT) % of area for 1 % of power, vectorless, slack spent $spend"
}
