# Synthesis of a speed grade with gatesyn: the release's script, with layout-estimate figures of the grade's own
#
# The release's script sets set_layout_estimate -figures {leak_price 0.12}, the price of SLVT cells. A grade at a
# shorter period gives figures of its own in SYNTH_GRADE_FIGURES, as names and values (leak_price, and aim, the
# share of the period that synthesis aims at), so this script takes that call over and then runs the release's
# script unchanged.

if {![info exists ::env(SYNTH_GRADE_FIGURES)] || [llength $::env(SYNTH_GRADE_FIGURES)] % 2} {
    error "synth_grade.tcl: SYNTH_GRADE_FIGURES is not a list of names and values"
}
foreach {name value} $::env(SYNTH_GRADE_FIGURES) {
    if {![string is double -strict $value]} {
        error "synth_grade.tcl: $name is not given a number: $value"
    }
}
rename set_layout_estimate release_layout_estimate
proc set_layout_estimate {args} {
    set at [lsearch -exact $args -figures]
    if {$at < 0} {
        error "synth_grade.tcl: the release's script sets no -figures"
    }
    set figures [lindex $args $at+1]
    if {![dict exists $figures leak_price]} {
        error "synth_grade.tcl: the release's script sets no leak_price"
    }
    set figures [dict merge $figures $::env(SYNTH_GRADE_FIGURES)]
    puts "synth_grade.tcl: layout estimate figures $figures"
    release_layout_estimate {*}[lreplace $args $at+1 $at+1 $figures]
}
source tools/synth.tcl
