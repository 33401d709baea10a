# Hand-off constraints session

set_thread_count $::env(HANDOFF_THREADS)

# Read the corner's libraries, then the routed level and its parasitics
foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of both checks
puts "handoff: slack"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Report the worst path through the ports, which the references move
puts "handoff: port input_setup"
report_checks -path_delay max -from [all_inputs] -digits 4
puts "handoff: port input_hold"
report_checks -path_delay min -from [all_inputs] -digits 4
puts "handoff: port output_setup"
report_checks -path_delay max -to [all_outputs] -digits 4
puts "handoff: port output_hold"
report_checks -path_delay min -to [all_outputs] -digits 4

# Write the constraints as read, then report the clock arrival at every reference pin they name
if {$::env(HANDOFF_STEP) eq "resolve"} {
    write_sdc -digits 6 $::env(HANDOFF_WRITTEN)
    set handle [open $::env(HANDOFF_WRITTEN)]
    set written [read $handle]
    close $handle
    set pins {}
    foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
        lappend pins $pin
    }

    # The latest arrival comes from the longest path out of the register, the earliest from the shortest. Take
    # only paths of the register's own clock group, since a crossing under set_max_delay -ignore_clock_latency
    # can be the longest and shows no clock edge.
    foreach pin [lsort -unique $pins] {
        set group [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]]
        puts "handoff: reference $pin"
        report_checks -path_delay max -from [get_pins $pin] -path_group $group -format full_clock_expanded -digits 6
        puts "handoff: reference $pin"
        report_checks -path_delay min -from [get_pins $pin] -path_group $group -format full_clock_expanded -digits 6
    }

    # Report the worst path into every output, whose capture at the reference pin earns reconvergence credit
    set outputs [llength [all_outputs]]
    puts "handoff: outputs max"
    report_checks -path_delay max -to [all_outputs] -group_path_count $outputs -endpoint_path_count 1 \
        -format full_clock_expanded -digits 6
    puts "handoff: outputs min"
    report_checks -path_delay min -to [all_outputs] -group_path_count $outputs -endpoint_path_count 1 \
        -format full_clock_expanded -digits 6
}
puts "handoff: done"
