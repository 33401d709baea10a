# Functional ECO on a routed database

# Read the libraries of both corners and the released database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Worst slack of one corner, setup (max) or hold (min)
proc corner_slack {corner delay} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Report the start's slack on its own parasitics
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(ECO_START_SPEF)
}
puts "eco: start setup slack [format %.1f [sta::worst_slack -max]] ps"
puts "eco: start hold slack [format %.1f [sta::worst_slack -min]] ps"

# Read the patch list
source $::env(ECO_CHANGES)
set metal [expr {$eco_mode eq "metal"}]
puts "eco: [llength $eco_new_cells] cells to add, [llength $eco_spares] spares to wire, [llength $eco_moves] endpoint\
    pins to move, [llength $eco_dead_cells] cells to remove"
if {$metal} {
    foreach corner [sta::corners] {
        puts "eco: start slack at [$corner name], setup [format %.1f [corner_slack [$corner name] max]] ps,\
            hold [format %.1f [corner_slack [$corner name] min]] ps"
    }
}

# Record every start cell's place, and in a metal-only change its master and status too
set start_places [dict create]
foreach inst [$block getInsts] {
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {$metal} {
        lappend place [[$inst getMaster] getName] [$inst getPlacementStatus]
    }
    dict set start_places [$inst getName] $place
}

# Take the fill out, so that the new cells find free sites near their sinks
if {!$metal} {
    remove_fillers
}

# Open an incremental global route over the routed nets
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Create the new nets and cells
foreach name $eco_new_nets {
    odb::dbNet_create $block $name
}
set new_insts {}
foreach entry $eco_new_cells {
    lassign $entry name master_name x y
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}

# A spare is free while its output has no net and every input sits on one of its module's tie-low nets, which the
# patch list names, each driven by a single tie cell that has no input
proc spare_is_free {inst ties} {
    global block
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
            continue
        }
        if {$net eq "NULL" || [lsearch -exact $ties [$net getName]] < 0} {
            return 0
        }
        set drivers [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach driver_pin [[lindex $drivers 0] getITerms] {
            if {[$driver_pin isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

# Lift dont_touch from a spare and the nets on its pins, to be set again after routing. The wiring of a dont_touch
# cell or net is refused.
set untouched {}
proc release_spare {inst} {
    global untouched
    set objects [list $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            lappend objects [$iterm getNet]
        }
    }
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend untouched $object
        }
    }
}

# Check and release the spares that take the cone
foreach entry $eco_spares {
    lassign $entry name master_name ties
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "eco: no spare $name of $master_name"
    }
    if {![spare_is_free $inst $ties]} {
        error "eco: spare $name is not free"
    }
    release_spare $inst
    puts "eco: spare $name $master_name at [$inst getLocation] takes a gate of the cone"
}

# Release the tie-high cells that hold spare inputs high
foreach entry $eco_tie_highs {
    lassign $entry name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
        error "eco: no tie-high $name of $master_name"
    }
    release_spare $inst
    puts "eco: tie-high $name at [$inst getLocation] holds spare inputs high"
}

# Connect the new cells, or the spares, moving a spare's input off its tie net
set touched_nets {}
set emptied_nets {}
foreach entry $eco_connections {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [[$iterm getNet] getName]
        lappend emptied_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend untouched $net
    }
    $iterm connect $net
    lappend touched_nets $net_name
}

# Move each changed endpoint pin from its old cone to the new one
foreach entry $eco_moves {
    lassign $entry name pin old_name new_name
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne [[$block findNet $old_name] getName]} {
        error "eco: $name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [$block findNet $new_name]
    lappend touched_nets $old_name $new_name
    lappend emptied_nets $old_name
}

# Remove the gates that drive nothing now, and their nets
foreach name $eco_dead_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend touched_nets [$net getName]
        }
    }
    odb::dbInst_destroy $inst
}
foreach name $eco_dead_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
        error "eco: net $name still has pins"
    }
    odb::dbNet_destroy $net
}
foreach name $eco_kept_cells {
    puts "eco: left $name in place without a load"
}
set touched_nets [lsort -unique $touched_nets]

# Place the new cells with every start cell held where it is
if {!$metal} {
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $new_insts {
        puts "eco: placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    }

    # Connect the new cells' supply pins
    global_connect
}

# Check the moved endpoints against the flow's margins, on the start's parasitics and estimates for the new wires
estimate_parasitics -placement
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set endpoint_pins {}
set endpoint_iterms {}
foreach entry $eco_moves {
    lassign $entry name pin
    lappend endpoint_pins [sta::find_pin [string map {\\ {}} $name]/$pin]
    lappend endpoint_iterms [[$block findInst $name] findITerm $pin]
}
proc endpoint_slack {delay} {
    global endpoint_pins
    set worst 1e30
    foreach sta_pin $endpoint_pins {
        set worst [expr {min($worst, [get_property $sta_pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]])}]
    }
    return $worst
}
set worst_setup [endpoint_slack max]
set worst_hold [endpoint_slack min]
puts "eco: moved endpoints, setup slack [format %.1f $worst_setup] ps, hold slack [format %.1f $worst_hold] ps"

# Stop on a touched net with more than one driver, or a moved endpoint that no timed path reaches. Either means a
# wrong patch list, and the timer would give the endpoint an unbounded slack that passes every margin.
proc check_wiring {} {
    global block touched_nets worst_setup worst_hold
    foreach name [lsort -unique $touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
        incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
        if {$drivers > 1} {
            error "eco: net $name has $drivers drivers"
        }
    }
    if {$worst_setup >= 1e29 || $worst_hold >= 1e29} {
        error "eco: a moved endpoint has no timed path"
    }
}
check_wiring

# Repair the moved endpoints where they miss a margin, with every other net and start cell left untouched
if {!$metal && ($worst_setup < $setup_margin || $worst_hold < $hold_margin)} {
    set_dont_touch [get_nets *]
    set_dont_touch [get_cells *]
    unset_dont_touch [get_nets -quiet $touched_nets]
    foreach inst $new_insts {
        unset_dont_touch [get_cells [$inst getName]]
    }
    set before [llength [$block getInsts]]
    if {$worst_setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {$worst_hold < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    unset_dont_touch [get_nets *]
    unset_dont_touch [get_cells *]
    foreach inst [$block getInsts] {
        if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
            lappend new_insts $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    lappend touched_nets [$net getName]
                }
            }
        }
    }
    set touched_nets [lsort -unique $touched_nets]
    puts "eco: timing repair added [expr {[llength [$block getInsts]] - $before}] cells"

    # Legalize the repair's cells with the start held again
    foreach inst $held {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
}

# Nearest free spares of one kind (buffer or inverter) to a place, closest first
proc nearest_spares {kind x y count} {
    global block eco_repair_spares
    set found {}
    foreach entry $eco_repair_spares {
        lassign $entry name spare_kind - - ties
        set inst [$block findInst $name]
        if {$spare_kind eq $kind && [spare_is_free $inst $ties]} {
            lassign [$inst getLocation] spare_x spare_y
            lappend found [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $entry]
        }
    }
    return [lmap item [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Put a free spare buffer, or a pair of spare inverters, in front of an endpoint pin
set repair_count 0
proc insert_spare_buffer {iterm} {
    global block touched_nets repair_count eco_prefix
    lassign [[$iterm getInst] getLocation] x y
    set chain [nearest_spares buffer $x $y 1]
    if {$chain eq ""} {
        set chain [nearest_spares inverter $x $y 2]
        if {[llength $chain] < 2} {
            error "eco: no free spare buffer or inverter pair is left to repair [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set net [$iterm getNet]
    lappend touched_nets [$net getName]
    $iterm disconnect
    foreach entry $chain {
        lassign $entry name kind input_pin output_pin
        set inst [$block findInst $name]
        release_spare $inst
        set input [$inst findITerm $input_pin]
        lappend touched_nets [[$input getNet] getName]
        $input disconnect
        $input connect $net
        set net [odb::dbNet_create $block ${eco_prefix}_repair_net_$repair_count]
        incr repair_count
        [$inst findITerm $output_pin] connect $net
        lappend touched_nets [$net getName]
        puts "eco: spare $name $kind at [$inst getLocation] put in front of [[$iterm getInst] getName]"
    }
    $iterm connect $net
}

# Repair a metal-only hold miss with spare buffers alone, one at a time, and stop if the margin is still missed. A
# setup miss stops the script: a spare buffer stands in the same module as the gate, so it adds delay without
# splitting the wire, and such a change is made as an all-layer ECO.
if {$metal && $worst_setup < $setup_margin} {
    error "eco: the moved endpoints miss the setup margin by [format %.1f [expr {$setup_margin - $worst_setup}]] ps,\
        which spare buffers cannot mend; make the change as an all-layer ECO"
}
set repair_limit 4
while {$metal && $worst_hold < $hold_margin} {
    if {$repair_count >= $repair_limit} {
        error "eco: the moved endpoints still miss their margins after $repair_limit spare buffers"
    }
    foreach sta_pin $endpoint_pins iterm $endpoint_iterms {
        if {[get_property $sta_pin slack_min] < $hold_margin} {
            insert_spare_buffer $iterm
        }
    }
    estimate_parasitics -placement
    set worst_setup [endpoint_slack max]
    set worst_hold [endpoint_slack min]
    puts "eco: after spare repair, setup slack [format %.1f $worst_setup] ps, hold slack [format %.1f $worst_hold] ps"

    # Check the repair's nets as the change's own, so that a spare wired twice cannot pass on an unbounded slack
    check_wiring
}
set touched_nets [lsort -unique $touched_nets]

# Fill the rows again
if {!$metal} {
    filler_placement $::env(FILL_CELLS)
}

# Clear the wires of every touched net that still exists, and route them. In a metal-only change a net that only
# gains a spare's input keeps its wires, and the router adds the branch to the new pin.
set rerouted 0
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !($metal && [lsearch -exact $emptied_nets $name] < 0)} {
        odb::dbWire_destroy $wire
    }
    if {$metal} {
        puts "eco: rerouting $name"
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"

# Take a kept net's new pin off while the global router closes its session, and put it back for the detailed router
# alone. A net that gains a pin in that session gets a new tree, and the detailed router then takes off every old
# wire outside the new guides and routes it again through its neighbours (on ECO 1, 306 of 540 wires of one net and
# five neighbouring nets). Without the pin the old tree stands, and only the branch to the spare is routed.
set late_pins {}
if {$metal} {
    foreach entry $eco_connections {
        lassign $entry name pin net_name
        if {[lsearch -exact $emptied_nets $net_name] >= 0} {
            continue
        }
        set net [$block findNet $net_name]
        if {[$net getWire] eq "NULL"} {
            continue
        }
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        lappend late_pins [list $iterm $net]
    }
}
global_route -end_incremental
foreach entry $late_pins {
    lassign $entry iterm net
    $iterm connect $net
    puts "eco: late pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

proc route_touched {} {
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}

# Route again once if the router finds a pin without access on a net that was not touched (DRT-1231), with that
# net's wires cleared too, because the router cannot reach the pin through the old wires
if {[catch route_touched message]} {
    if {![string match *1231* $message]} {
        error $message
    }
    set blocked {}
    foreach word [regsub -all {[^A-Za-z0-9_.$\\\[\]/]} $message { }] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
            set net_iterm [$block findITerm $word]
            set net [expr {$net_iterm eq "NULL" ? "NULL" : [$net_iterm getNet]}]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            lappend blocked $net
        }
    }
    if {$blocked eq ""} {
        error $message
    }
    global_route -start_incremental
    foreach net [lsort -unique $blocked] {
        puts "eco: clearing the wires of [$net getName] after DRT-1231"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    route_touched
}

# Stop on any unrouted net
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Check that no start cell moved, and in a metal-only change that none was added, removed or changed, fill included
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        set place [list {*}[$inst getLocation] [$inst getOrient]]
        if {$metal} {
            lappend place [[$inst getMaster] getName] [$inst getPlacementStatus]
        }
        if {[dict get $start_places $name] ne $place} {
            puts "eco: moved $name"
            incr moved
        }
    }
}
puts "eco: $moved start cells moved"
if {$moved > 0} {
    error "eco: start cells moved"
}
if {$metal} {
    set added [lmap inst [$block getInsts] {expr {[dict exists $start_places [$inst getName]] ? [continue] : [$inst getName]}}]
    set kept [dict create]
    foreach inst [$block getInsts] {
        dict set kept [$inst getName] 1
    }
    set removed [lmap name [dict keys $start_places] {expr {[dict exists $kept $name] ? [continue] : $name}}]
    set fill 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            incr fill
        }
    }
    puts "eco: [llength $added] cells added, [llength $removed] removed, $fill fill cells in place"
    if {[llength $added] > 0 || [llength $removed] > 0} {
        error "eco: a metal-only change added [join $added] and removed [join $removed]"
    }
}

# Hold the spares again
foreach object $untouched {
    $object setDoNotTouch 1
}

# Report the slack of the moved endpoints and of the whole design on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(RESULTS_DIR)/eco.spef
}
foreach sta_pin $endpoint_pins {
    report_checks -to $sta_pin -path_delay min_max -format end -digits 1
}
if {$metal} {
    foreach corner [sta::corners] {
        puts "eco: final slack at [$corner name], setup [format %.1f [corner_slack [$corner name] max]] ps,\
            hold [format %.1f [corner_slack [$corner name] min]] ps"
    }
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "eco: final setup slack [format %.1f $setup] ps"
puts "eco: final hold slack [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
    error "eco: negative slack after the ECO"
}

# Write the database for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
