# Scan chains that start where the scan input's path has most room for its setup and hold
#
# The port budgets count from the clock arrival of one register near the mean (the sign-off helper's reference
# pin). A scan input's path runs from its port to the first flop of its chain, whose clock may come from another
# branch of the tree, and then the early and late derates of both branches narrow the window between that path's
# setup and hold. Once the tree is built, this step moves to the head of each chain a scan flop that the reference
# suits: one on the reference register's own clock net, so that the two clock paths are one up to the leaf, or one
# whose clock comes early at the fast corner and not early at the slow one (SCAN_HEAD_PICK). The flop leaves its
# place in the chain, whose order is otherwise kept, and takes one buffer (SCAN_HEAD_BUFFER) between the scan input
# and itself, which the repairs may size. No other cell moves; the detailed placement after the repairs legalizes
# the buffer.

set block [ord::get_db_block]
set reference [lindex [at_mean_arrival clk] end]
set reference_inst [$block findInst [get_full_name [$reference instance]]]
set reference_net [[$reference_inst findITerm CLK] getNet]

# The loads of a net that are scan inputs of scan flops
proc scan_head_si_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set taken {}
foreach bit $::env(SCAN_HEAD_CHAINS) {
    set port [$block findBTerm "scan_in\[$bit\]"]
    lassign [$port getFirstPinLocation] found px py
    # The net that the chain's first flop reads, past the port buffer
    set in_net [$port getNet]
    set heads [scan_head_si_loads $in_net]
    if {[llength $heads] == 0} {
        foreach iterm [$in_net getITerms] {
            if {[$iterm isInputSignal]} {
                set in_net [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set heads [scan_head_si_loads $in_net]
    }
    if {[llength $heads] != 1} {
        error "scan_head: scan_in\[$bit\] reaches [llength $heads] scan inputs, not one"
    }
    set head [lindex $heads 0]

    # The flop that starts the chain has a successor in it. By default it is the nearest flop on the reference's clock
    # net. With SCAN_HEAD_PICK = early, it is the flop whose clock comes earliest at the fast corner against the
    # reference's, among those within SCAN_HEAD_REACH um of the port whose clock comes no earlier at the slow
    # corner: the hold check of the scan input's path is made at the fast corner and its setup at the slow one.
    set early [expr {[info exists ::env(SCAN_HEAD_PICK)] && $::env(SCAN_HEAD_PICK) eq "early"}]
    set candidates {}
    if {$early} {
        set reach [ord::microns_to_dbu $::env(SCAN_HEAD_REACH)]
        # Clock arrival of every register at each corner, from the sign-off helper that the constraints source
        array unset latency
        dict for {corner pins} [::clock_arrival::sinks clk] {
            dict for {pin time} $pins {
                set latency($corner,[get_full_name $pin]) $time
            }
        }
        set reference_name [get_full_name $reference]
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend candidates $inst
            }
        }
    } else {
        foreach iterm [$reference_net getITerms] {
            lappend candidates [$iterm getInst]
        }
    }
    set best ""
    set best_score 1e18
    foreach inst $candidates {
        if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $taken} {
            continue
        }
        if {[[$inst findITerm SI] getNet] eq $in_net} {
            continue
        }
        set successors [scan_head_si_loads [[$inst findITerm QN] getNet]]
        if {[llength $successors] != 1} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$early} {
            if {$distance > $reach} {
                continue
            }
            set name "[$inst getName]/CLK"
            if {![info exists latency(slow,$name)] || ![info exists latency(fast,$name)]} {
                continue
            }
            if {$latency(slow,$name) < $latency(slow,$reference_name)} {
                continue
            }
            set score [expr {$latency(fast,$name) - $latency(fast,$reference_name)}]
        } else {
            set score $distance
        }
        if {$score < $best_score} {
            set best $inst
            set best_score $score
            set best_distance $distance
            set best_successor [lindex $successors 0]
        }
    }
    if {$best eq ""} {
        error "scan_head: no scan flop can start chain $bit"
    }
    lappend taken [$best getName]

    # Take the flop out of its place and put it at the head
    set own_si [$best findITerm SI]
    set before_net [$own_si getNet]
    set after_net [[$best findITerm QN] getNet]
    $best_successor disconnect
    $best_successor connect $before_net
    $own_si disconnect
    $own_si connect $in_net
    $head disconnect
    $head connect $after_net

    # One buffer beside the new head gives the scan input's path the hold delay that the fast corner asks for, at
    # a setup cost that the shared clock path leaves room for
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_HEAD_BUFFER)] scan_head_buffer_$bit]
    set delay_net [odb::dbNet_create $block scan_head_net_$bit]
    [$delay findITerm A] connect $in_net
    [$delay findITerm Y] connect $delay_net
    $own_si disconnect
    $own_si connect $delay_net
    lassign [$best getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts "scan_head: chain $bit starts at [$best getName] ([expr {$early ? "earliest at the fast corner" : "on the\
        reference's clock net"}] against [$reference_inst getName]),\
        [format %.1f [ord::dbu_to_microns $best_distance]] um from its port, behind [$delay getName]"
}
global_connect
