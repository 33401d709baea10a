# Core period of a speed grade, in ps
#
# A grade's functional constraints take the period from CORE_PERIOD_PS, a Tcl or environment variable that the
# grade's sign-off configuration and layout settings give. Nothing falls back to a default, so a run that forgets
# the period stops here.
if {[info exists CORE_PERIOD_PS]} {
    set core_period $CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
} else {
    error "grade_period.sdc: CORE_PERIOD_PS is not set"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "grade_period.sdc: CORE_PERIOD_PS is not a period in ps: $core_period"
}
