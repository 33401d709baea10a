# Timing of a routed layout at a speed grade's period, with the layout unchanged
#
# Reads the level's final database, the sign-off run's slow-corner parasitics and the grade's functional
# constraints, and writes one line for the worst path to each failing setup endpoint: its slack, start and end
# points, the cells on the path, how many of them are SLVT, and the module paths that the path crosses. The
# split by path class is made from that table (scripts/grade_budget.py).
#
# BUDGET_LIBS   slow-corner Liberty files, the macros' and hardened levels' views included
# BUDGET_ODB    final database of the level
# BUDGET_SPEF   slow-corner parasitics of the sign-off run
# BUDGET_SDC    functional constraints, read with CORE_PERIOD_PS set
# BUDGET_OUT    table to write

suppress_message STA 1212
foreach lib $::env(BUDGET_LIBS) {
    read_liberty $lib
}
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(BUDGET_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

set out [open $::env(BUDGET_OUT) w]
set worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]
set total [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $out "# worst setup slack $worst ps, total $total ps"
puts $out "# slack_ps\tstart\tend\tcells\tslvt\tmasters\tinstances"
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
    set masters {}
    set instances {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[lindex $instances end] eq $name} {
            continue
        }
        lappend instances $name
        lappend masters [get_full_name [$inst liberty_cell]]
    }
    # The launching register's clock pin and its output count as one cell
    set cells [llength $masters]
    set slvt [llength [lsearch -all -glob $masters *_SL]]
    puts $out [join [list [format %.1f [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        $cells $slvt [join $masters ,] [join $instances ,]] \t]
}
close $out
puts "grade_budget: [llength $ends] failing endpoints written to $::env(BUDGET_OUT)"
