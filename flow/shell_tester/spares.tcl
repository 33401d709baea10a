# Spare cells

# Each spare module holds the gates that the usual metal-only fixes map onto: inverters for an inverted term or a
# mux select, a buffer, two-input gates for an added term, AND-OR and OR-AND gates of up to six inputs, and the
# AO33 that the first ECO needed. Every input is tied low through a tie cell of the module; outputs stay open.
set spare_module {INVx2 INVx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 AO21x1 OA21x2 AO22x1 AO221x1 AO33x2}
set spare_suffix _ASAP7_75t_L
set tie_master TIELOx1_ASAP7_75t_L
set tie_fanout 12

# A base can give each module a tie-high cell with its output open, from which a metal-only change holds a spare's
# input high. The second base has none, and its layout must stay as released.
set tie_high [expr {[info exists ::env(SPARE_TIE_HIGH)] && $::env(SPARE_TIE_HIGH)}]
set tie_high_master TIEHIx1_ASAP7_75t_L

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Find the macros by master and name
set tiles {}
set banks {}
set ray_buffer ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "shell_tile"} {
        lappend tiles $inst
    } elseif {$master eq "fakeram7_64x256"} {
        set ray_buffer $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend banks $inst
    }
}
if {[llength $tiles] != 8 || [llength $banks] != 10 || $ray_buffer eq ""} {
    error "spares: found [llength $tiles] tiles and [llength $banks] banks, expected 8 and 10 and a ray buffer"
}
proc bank_box {banks pattern} {
    set boxes {}
    foreach bank $banks {
        if {[string match $pattern [$bank getName]]} {
            set box [$bank getBBox]
            lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {$boxes eq ""} {
        error "spares: no bank matches $pattern"
    }
    set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    return [list $x1 $y1 $x2 $y2]
}

# Derive the bands and strips from the tile rows and the SRAM row
set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_x2 [um [$core xMax]]
set middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set south_top 0
set north_bottom 1e9
set tiles_x1 1e9
set tiles_x2 0
foreach tile $tiles {
    set box [$tile getBBox]
    if {[um [$box yMin]] < $middle_y} {
        set south_top [expr {max($south_top, [um [$box yMax]])}]
    } else {
        set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
    }
    set tiles_x1 [expr {min($tiles_x1, [um [$box xMin]])}]
    set tiles_x2 [expr {max($tiles_x2, [um [$box xMax]])}]
}
lassign [bank_box $banks *] sram_x1 sram_y1 sram_x2 sram_y2
set south_band [expr {($south_top + $sram_y1) / 2}]
set north_band [expr {($sram_y2 + $north_bottom) / 2}]
set ray_box [$ray_buffer getBBox]
set ray_x [um [expr {([$ray_box xMin] + [$ray_box xMax]) / 2}]]
set ray_east [um [$ray_box xMax]]
lassign [bank_box $banks *header_bank*] header_x1 - header_x2 -
lassign [bank_box $banks *height_bank_\[0-3\]*] west_x1 - west_x2 -
lassign [bank_box $banks *height_bank_\[4-7\]*] east_x1 - east_x2 -

# Clusters: name, modules, anchor in um. The control ring, the pair scheduler with the tiles' gate enables, the
# configuration port and the height schedule sit in the north band over the ray buffer; the frame engine's write and
# read logic between the ray buffer and the header pair; each half's spine copies in the SRAM gap nearest their
# registers; the crossbar's bank and tile registers along the south band, the middle one east of the header pair,
# whose column the crossbar's east-west traffic fills; the result edge in the east strip beside each tile row; the
# input stage in the west strip.
lassign [bank_box $banks *height_bank_\[01\]*] - - pair01_x2 -
lassign [bank_box $banks *height_bank_\[23\]*] pair23_x1 - - -
lassign [bank_box $banks *height_bank_\[45\]*] pair45_x1 - - -
set sram_middle [expr {($sram_y1 + $sram_y2) / 2}]
set west_gap [expr {($pair01_x2 + $pair23_x1) / 2}]
set east_gap [expr {($header_x2 + $pair45_x1) / 2}]
set clusters [list \
    [list control 2 $ray_x $north_band] \
    [list frame 1 [expr {($ray_east + $header_x1) / 2}] $sram_middle] \
    [list spine_west 1 $west_gap $sram_middle] \
    [list spine_east 1 $east_gap $sram_middle] \
    [list crossbar_west 1 [expr {($west_x1 + $west_x2) / 2}] $south_band] \
    [list crossbar_middle 1 $east_gap $south_band] \
    [list crossbar_east 1 [expr {($east_x1 + $east_x2) / 2}] $south_band] \
    [list result_north 1 [expr {($tiles_x2 + $core_x2) / 2}] [expr {($north_bottom + [um [$core yMax]]) / 2}]] \
    [list result_south 1 [expr {($tiles_x2 + $core_x2) / 2}] [expr {([um [$core yMin]] + $south_top) / 2}]] \
    [list input 1 [expr {($core_x1 + $tiles_x1) / 2}] $sram_middle] \
]

# Collect the taken spans of every row, so that spares go only on free sites
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
proc span_free {taken y x1 x2} {
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x1 < $high && $x2 > $low} {
            return 0
        }
    }
    return 1
}

# Place a module's cells in one row near the anchor, each on a free run of sites with one site left between cells
proc place_module {block rows taken_name masters anchor_x anchor_y} {
    upvar $taken_name taken
    set dbu [$block getDbUnitsPerMicron]
    set x0 [expr {round($anchor_x * $dbu)}]
    set y0 [expr {round($anchor_y * $dbu)}]
    set widths [lmap master $masters {$master getWidth}]
    set needed [expr {[tcl::mathop::+ {*}$widths] + 2 * [llength $masters] * 54}]
    set candidates {}
    foreach row $rows {
        set box [$row getBBox]
        if {[$box xMin] > $x0 - $needed || [$box xMax] < $x0 + $needed} {
            continue
        }
        set y [$box yMin]
        lappend candidates [list [expr {abs($y + [$box dy] / 2 - $y0)}] $row]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        set row [lindex $candidate 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y [$box yMin]
        set x [expr {[$box xMin] + (($x0 - $needed / 2 - [$box xMin]) / $site) * $site}]
        set places {}
        foreach master $masters width $widths {
            while {![span_free $taken $y $x [expr {$x + $width + $site}]]} {
                incr x $site
                if {$x + $width > [$box xMax] || $x > $x0 + 2 * $needed} {
                    break
                }
            }
            if {$x + $width > [$box xMax] || $x > $x0 + 2 * $needed} {
                set places {}
                break
            }
            lappend places [list $master $x $y [$row getOrient]]
            incr x [expr {$width + $site}]
        }
        if {[llength $places] == [llength $masters]} {
            foreach place $places {
                lassign $place master x y orient
                dict lappend taken $y [list $x [expr {$x + [$master getWidth]}]]
            }
            return $places
        }
    }
    error "spares: no row near [format {%.1f %.1f} $anchor_x $anchor_y] has room for a module"
}

# Create each cluster's modules, tie their inputs and fix them in place
set spare_count 0
set tie_count 0
set tie_high_count 0
set module_rows [dict create]
foreach cluster $clusters {
    lassign $cluster name modules anchor_x anchor_y
    set index 0
    set tie_index 0
    for {set module 0} {$module < $modules} {incr module} {
        set masters {}
        foreach cell $spare_module {
            lappend masters [$db findMaster $cell$spare_suffix]
        }
        # Give each gate's inputs one tie, so that taking a spare touches one tie net
        set gate_ties {}
        set ties 0
        set load $tie_fanout
        foreach master $masters {
            set inputs 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    incr inputs
                }
            }
            if {$load + $inputs > $tie_fanout} {
                incr ties
                set load 0
            }
            incr load $inputs
            lappend gate_ties [expr {$ties - 1}]
        }
        for {set tie 0} {$tie < $ties} {incr tie} {
            lappend masters [$db findMaster $tie_master]
        }
        if {$tie_high} {
            lappend masters [$db findMaster $tie_high_master]
        }
        set module_y [expr {$anchor_y + 1.08 * $module}]
        set places [place_module $block $rows taken $masters $anchor_x $module_y]

        # Stop if two modules of a cluster share a row, because an ECO tells a module by its cluster and row
        set row_y [lindex $places 0 2]
        if {[dict exists $module_rows $name $row_y]} {
            error "spares: two modules of $name in the row at [um $row_y] um"
        }
        dict set module_rows $name $row_y 1

        # Ties first, then the gates with their inputs on the ties in turn
        set tie_nets {}
        set gates {}
        set held {}
        foreach place $places {
            lassign $place master x y orient
            if {[$master getName] eq $tie_high_master} {
                set inst [odb::dbInst_create $block $master spare_${name}_high_$module]
                lappend held $inst
                incr tie_high_count
            } elseif {[$master getName] eq $tie_master} {
                set inst_name spare_${name}_tie_$tie_index
                incr tie_index
                set inst [odb::dbInst_create $block $master $inst_name]
                set net [odb::dbNet_create $block ${inst_name}_low]
                $net setSigType SIGNAL
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL"} {
                        [$inst findITerm [$mterm getName]] connect $net
                    }
                }
                lappend tie_nets $net
                incr tie_count
            } else {
                set inst [odb::dbInst_create $block $master spare_${name}_$index]
                incr index
                lappend gates $inst
                incr spare_count
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
        }
        foreach inst $gates tie $gate_ties {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect [lindex $tie_nets $tie]
                }
            }
        }

        # Keep repair and resizing off the module
        foreach inst [concat $gates [lmap net $tie_nets {[lindex [$net getITerms] 0] getInst}] $held] {
            $inst setDoNotTouch 1
        }
        foreach net $tie_nets {
            $net setDoNotTouch 1
        }
    }
    puts [format "spares: %s, %d module(s) at %.1f %.1f um" $name $modules $anchor_x $anchor_y]
}
global_connect
puts "spares: $spare_count spare gates and $tie_count tie cells placed and fixed"
if {$tie_high} {
    puts "spares: $tie_high_count tie-high cells placed and fixed, outputs open"
}
