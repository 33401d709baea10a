# Clock arrival at the registers

source [file join [file dirname [info script]] load_level.tcl]

# Time the whole design once
report_worst_slack -max -digits 2

# Name each clock with its period
puts "check: clocks"
foreach clock [all_clocks] {
    puts "clock [get_name $clock] [get_property $clock period]"
}

# Give every register clock pin its arrivals, early and late, for each clock edge
puts "check: sinks"
foreach pin [all_registers -clock_pins] {
    puts "sink [get_full_name $pin] [get_property [get_property $pin instance] ref_name]"
    report_arrival -digits 2 $pin
}

# List the cells that capture from an input port or launch to an output port
puts "check: port registers"
foreach port [all_inputs -no_clocks] {
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
        puts "from [get_full_name $port] [get_full_name $cell]"
    }
}
foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
        puts "to [get_full_name $port] [get_full_name $cell]"
    }
}
puts "check: done"
