# Scan chain stitch by location

set block [ord::get_db_block]

# Order each chain in bands 4 um tall
set band_height 4.0

# Follow a clock pin back through gates and buffers to its port
proc scan_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# Count the clock gates between a clock pin and its port
proc scan_gate_depth {iterm} {
    set depth 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set next "NULL"
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set inst [$driver getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                incr depth
            }
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return $depth
}

# Find the net that a port's logic sees, past a port buffer
proc scan_port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Drive a scan output port from a net, in place of the tie cell that held it low
proc scan_drive_port {block name net} {
    set port_net [[$block findBTerm $name] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "scan stitch: $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        set buffer_name [string map {[ _ ] {}} $name]_buffer
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
        odb::dbInst_destroy $inst
        [$buffer findITerm Y] connect $port_net
        [$buffer findITerm A] connect $net
        return $buffer
    }
    set input [$inst findITerm A]
    set tie_net [$input getNet]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            $input disconnect
            $input connect $net
            if {[llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
                odb::dbNet_destroy $tie_net
            }
            return $inst
        }
    }
    error "scan stitch: $name is driven by $master, not by a tie cell"
}

# Group the scan flops by the clock port that reaches them
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan stitch: no clock port reaches [$inst getName]"
    }
    dict lappend by_clock $clock $inst
}

# Read the chains as pairs of a chain number and its clock port
set chains {}
foreach {bit clock} $::env(SCAN_CHAINS) {
    dict lappend chains $clock $bit
}
dict for {clock flops} $by_clock {
    if {![dict exists $chains $clock]} {
        error "scan stitch: no chain is set for the [llength $flops] flops on $clock"
    }
}

set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
dict for {clock bits} $chains {
    set flops [dict get $by_clock $clock]

    # Cut the flops into one upright slice a chain, west to east
    set flops [lsort -integer -command {apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}} $flops]
    set count [llength $bits]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set bit [lindex $bits $chain]
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set slice [lrange $flops $first $last]

        # Run down the west half of the slice in bands from the scan edge and
        # back up the east half, so that the chain ends near its scan output
        set in_name "scan_in\[$bit\]"
        set in_y [lindex [[$block findBTerm $in_name] getFirstPinLocation] 2]
        set from_top [expr {$in_y > $die_middle}]
        set band_dbu [ord::microns_to_dbu $band_height]
        set xs [lsort -integer [lmap inst $slice { lindex [$inst getLocation] 0 }]]
        set x_middle [lindex $xs [expr {[llength $xs] / 2}]]
        set keyed {}
        foreach inst $slice {
            lassign [$inst getLocation] x y
            set band [expr {$y / $band_dbu}]
            if {$from_top} {
                set band [expr {-$band}]
            }
            set back [expr {$x >= $x_middle}]
            if {$back} {
                set band [expr {1000000 - $band}]
            }
            set along [expr {($band % 2) ? -$x : $x}]
            lappend keyed [list $band $along $inst]
        }
        set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

        # With SCAN_STITCH_GROUPS = 1, keep the flops of each clock net together: the groups follow each other in
        # the order in which the path above first meets them, and each group keeps that order inside. A chain then
        # crosses between branches of the clock tree once a group, not at every other flop, and its shift paths
        # need fewer hold buffers.
        # With SCAN_STITCH_HEAD = gated, the chain starts with the first group behind the most clock gates: the
        # branch of the tree without gates is padded with buffers to meet the gated ones at the slow corner, and
        # comes later than they do at the fast one, so that a chain that starts on it needs more hold delay on the
        # path from the scan input than that path's port budget leaves room for. Otherwise it starts with the group
        # behind the fewest gates.
        if {[info exists ::env(SCAN_STITCH_GROUPS)] && $::env(SCAN_STITCH_GROUPS) == 1} {
            set groups [dict create]
            foreach inst $ordered {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
            }
            set deepest [expr {[info exists ::env(SCAN_STITCH_HEAD)] && $::env(SCAN_STITCH_HEAD) eq "gated"}]
            set first ""
            set first_depth [expr {$deepest ? -1 : 1000}]
            dict for {name members} $groups {
                set depth [scan_gate_depth [[lindex $members 0] findITerm CLK]]
                if {$deepest ? $depth > $first_depth : $depth < $first_depth} {
                    set first $name
                    set first_depth $depth
                }
            }
            set ordered [dict get $groups $first]
            dict for {name members} $groups {
                if {$name ne $first} {
                    lappend ordered {*}$members
                }
            }
            puts "scan stitch: chain $bit keeps [dict size $groups] clock nets together,\
                from $first behind $first_depth gates"
        }

        # Wire scan_in, each QN to the next SI, and the last QN to scan_out
        set net [scan_port_net $block $in_name]
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block scan_[$inst getName]]
                [$inst findITerm QN] connect $net
            }
        }
        set buffer [scan_drive_port $block "scan_out\[$bit\]" $net]
        lassign [[lindex $ordered end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan stitch: chain $bit on $clock holds [llength $ordered] flops"
    }
}
