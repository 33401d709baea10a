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

# Report the start's slack on its own parasitics
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(ECO_START_SPEF)
}
puts "eco: start setup slack [format %.1f [sta::worst_slack -max]] ps"
puts "eco: start hold slack [format %.1f [sta::worst_slack -min]] ps"

# Read the patch list
source $::env(ECO_CHANGES)
puts "eco: [llength $eco_new_cells] cells to add, [llength $eco_moves] endpoint pins to move,\
    [llength $eco_dead_cells] cells to remove"

# Record every start cell's place, to check afterwards that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# Take the fill out, so that the new cells find free sites near their sinks
remove_fillers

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

# Connect the new cells
set touched_nets {}
foreach entry $eco_connections {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: no net $net_name"
    }
    [[$block findInst $name] findITerm $pin] connect $net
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
set touched_nets [lsort -unique $touched_nets]

# Place the new cells with every start cell held where it is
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

# Check the moved endpoints against the flow's margins, on the start's parasitics and estimates for the new wires
estimate_parasitics -placement
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set endpoint_pins {}
foreach entry $eco_moves {
    lassign $entry name pin
    lappend endpoint_pins [sta::find_pin [string map {\\ {}} $name]/$pin]
}
set worst_setup 1e30
set worst_hold 1e30
foreach sta_pin $endpoint_pins {
    set worst_setup [expr {min($worst_setup, [get_property $sta_pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $sta_pin slack_min])}]
}
puts "eco: moved endpoints, setup slack [format %.1f $worst_setup] ps, hold slack [format %.1f $worst_hold] ps"

# Repair the moved endpoints where they miss a margin, with every other net and start cell left untouched
if {$worst_setup < $setup_margin || $worst_hold < $hold_margin} {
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

# Fill the rows again
filler_placement $::env(FILL_CELLS)

# Clear the wires of every touched net that still exists, and route them
set rerouted 0
foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Stop on any unrouted net
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Check that no start cell moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            puts "eco: moved $name"
            incr moved
        }
    }
}
puts "eco: $moved start cells moved"
if {$moved > 0} {
    error "eco: start cells moved"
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
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "eco: final setup slack [format %.1f $setup] ps"
puts "eco: final hold slack [format %.1f $hold] ps"
if {$setup < 0 || $hold < 0} {
    error "eco: negative slack after the ECO"
}

# Write the database for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
