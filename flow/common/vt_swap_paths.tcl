# Threshold swaps on the paths that miss, on the routed layout
#
# The sizing rules keep the threshold voltage that synthesis chose, because free swaps in every repair took the tile
# past the specification's SLVT share. This step swaps only the cells of the paths that still have less setup slack
# than VT_SWAP_MARGIN (ps) on extracted parasitics: each LVT cell on such a path, but for hold cells, takes its SLVT
# twin of the same footprint, so no wire moves; cells that are kept as they are stay. The worst paths go first, and
# the step repeats on the paths that are left. It stops before the level's SLVT share would pass VT_SWAP_SHARE (%),
# and says so.

set margin $::env(VT_SWAP_MARGIN)
set share_limit $::env(VT_SWAP_SHARE)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Read the constraints again, so that the port budgets count from the mean clock arrival of the routed tree. The
# stage's constraints keep the reference register that was chosen after the tree was built, and the repairs since
# then moved registers between clock nets.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc

proc vt_swap_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_L $master]} {
            incr cells
        } elseif {[string match *_ASAP7_75t_SL $master]} {
            incr cells
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}

proc vt_swap_counts {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_L $master]} {
            incr cells
        } elseif {[string match *_ASAP7_75t_SL $master]} {
            incr cells
            incr slvt
        }
    }
    return [list $cells $slvt]
}

set swapped 0
set capped 0
for {set round 1} {$round <= 10 && !$capped} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} {
        break
    }
    set chosen [dict create]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [$pin instance]
            set name [get_full_name $inst]
            set master [get_full_name [$inst liberty_cell]]
            set master [lindex [split $master /] end]
            if {![string match *_ASAP7_75t_L $master] || [string match hold* $name]} {
                continue
            }
            if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
                continue
            }
            set twin [get_lib_cells -quiet */[string range $master 0 end-1]SL]
            if {[llength $twin] == 0} {
                continue
            }
            dict set chosen $name [lindex $twin 0]
        }
    }
    if {[dict size $chosen] == 0} {
        break
    }
    # The paths come worst first, and so do their cells; take them while the share allows
    lassign [vt_swap_counts] cells slvt
    set room [expr {int(floor($share_limit / 100.0 * $cells)) - $slvt}]
    set taken 0
    dict for {name twin} $chosen {
        if {$taken >= $room} {
            set capped 1
            break
        }
        replace_cell [get_cells $name] $twin
        incr taken
    }
    incr swapped $taken
    puts "vt_swap_paths: round $round, [llength $ends] ends under the margin, $taken of [dict size $chosen] cells\
        swapped, SLVT [format %.2f [vt_swap_share]] %"
    if {$capped} {
        puts "vt_swap_paths: stopped at the SLVT share of $share_limit %"
    }
}
puts "vt_swap_paths: $swapped cells swapped in all, SLVT [format %.2f [vt_swap_share]] %"
report_worst_slack -max
report_tns
