# Port paths of a level: the worst paths of each port budget class, with the clock arrival of every register

source [file join [file dirname [info script]] load_level.tcl]

puts "check: slack"
report_worst_slack -max -digits 2

# Midway clock arrival, early and late, of every rising-edge register of the core clock. Macros and cells that drive
# a clock, such as clock gates, are left out, as the port budgets' reference leaves them out.
puts "check: sinks"
set clock [get_clocks $::env(CHECK_PORT_CLOCK)]
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set drives_clock 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { set drives_clock 1 }
    }
    if {$drives_clock} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    puts "sink [get_full_name $pin] $early $late"
}

# The register that the port budgets count from, as the level's constraints picked it
puts "check: reference"
set picked [at_mean_arrival $::env(CHECK_PORT_CLOCK)]
set at [lsearch -exact $picked -reference_pin]
if {$at >= 0} {
    set pin [lindex $picked [expr {$at + 1}]]
    puts "reference [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# Slack of every port of each class, then the full paths of the worst ones and of the named ports
puts "check: ports"
set chosen {}
foreach {class patterns} $::env(CHECK_PORT_CLASSES) {
    set ranked {}
    foreach port [get_ports $patterns] {
        set slack [get_property $port slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        puts "port $class [get_full_name $port] [get_property $port direction] $slack"
        lappend ranked [list $slack [get_full_name $port]]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(CHECK_PORT_COUNT) - 1}]] {
        lappend chosen [lindex $entry 1]
    }
}
foreach name $::env(CHECK_PORT_NAMED) {
    if {$name ni $chosen} { lappend chosen $name }
}

puts "check: paths"
foreach name $chosen {
    set port [get_ports $name]
    puts "path [get_full_name $port]"
    if {[get_property $port direction] eq "input"} {
        report_checks -path_delay max -from $port -format json -fields {cap slew fanout} -digits 3
    } else {
        report_checks -path_delay max -to $port -format json -fields {cap slew fanout} -digits 3
    }
    # Every load of the register's output, for its internal fanout
    puts "end path"
}
puts "check: done"
