# Output setup counted from a fixed clock arrival, where the level names one (OUTPUT_REFERENCE_PS)
#
# The port budgets count from the mean clock arrival of the registers timed. A level that places hardened blocks
# sees only its own registers, and its reading credits each output with the clock path that the output's register
# shares with the reference register, which can lie beside it behind the same clock gate. Read flat, as the parent
# sees the macro, the blocks' registers make most of the mean, and the reference register lies in a block, whose
# clock path shares little more than the tree's root with the level's output registers. The flow therefore times the
# setup of each output of OUTPUT_REFERENCE_CLOCK against a fixed clock arrival, the flat reading's early arrival at
# its reference register at the slow corner, with no credit for shared clock path. Hold at the outputs stays counted
# from the level's own reference. Sign-off and the project's checks read the level's constraints unchanged.

proc output_reference_apply {} {
    set reference $::env(OUTPUT_REFERENCE_PS)
    set clock_name $::env(OUTPUT_REFERENCE_CLOCK)
    set file [file join $::env(RESULTS_DIR) output_reference_read.sdc]
    write_sdc -no_timestamp $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file

    # Every output delay of the clock that counts from a reference register, as the constraints set it
    set pattern {^set_output_delay (-?[\d.]+) -clock \[get_clocks \{([^\}]+)\}\] -(max|min) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
    set delays {}
    foreach line [split $text "\n"] {
        if {![string match "set_output_delay *" $line]} continue
        if {![regexp $pattern $line -> value clock side pin port]} {
            if {[string match "* -clock \\\[get_clocks {$clock_name}\\\] *" $line]} {
                error "output_reference: unread output delay: $line"
            }
            continue
        }
        if {$clock ne $clock_name} continue
        dict set delays $port $side [list $value $pin]
    }
    if {![dict size $delays]} {
        error "output_reference: no output of $clock_name counts from a reference register"
    }

    # Replace each output's setup delay by one from the fixed arrival, and set its hold delay again as it was
    set count 0
    dict for {port sides} $delays {
        if {![dict exists $sides max] || ![dict exists $sides min]} {
            error "output_reference: $port lacks a setup or a hold delay"
        }
        lassign [dict get $sides max] max_value max_pin
        lassign [dict get $sides min] min_value min_pin
        set ports [get_ports $port]
        unset_output_delay -clock [get_clocks $clock_name] $ports
        set_output_delay $min_value -clock [get_clocks $clock_name] -min -add_delay -reference_pin [get_pins $min_pin] $ports
        set_output_delay [expr {$max_value - $reference}] -clock [get_clocks $clock_name] -max -add_delay $ports
        incr count
    }
    puts "output_reference: $count outputs of $clock_name timed for setup from a clock arrival of $reference"
}

if {[info exists ::env(OUTPUT_REFERENCE_PS)] && $::env(OUTPUT_REFERENCE_PS) ne ""} {
    output_reference_apply
}
