# Spare module of the apply tests

# Place one module as the bases name it: gates spare_control_N, every input on the tie net of its tie cell, and a
# tie-high cell with its output open. Five buffers let hold repair reach its limit of four.
set masters {INVx2 INVx2 BUFx4 BUFx4 BUFx4 BUFx4 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1}
set block [ord::get_db_block]
set db [ord::get_db]

# Take the row at mid-height and start a third of the way in, clear of the tap cells at the row ends
set rows [$block getRows]
set row [lindex $rows [expr {[llength $rows] / 2}]]
set box [$row getBBox]
set site [[$row getSite] getWidth]
set x [expr {[$box xMin] + (([$box dx] / 3) / $site) * $site}]
set y [$box yMin]

# Create the tie cell and its net
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_control_tie_0]
set tie_net [odb::dbNet_create $block spare_control_tie_0_low]
$tie_net setSigType SIGNAL
[$tie findITerm L] connect $tie_net
set cells [list $tie]

# Create the gates with their inputs on the tie
set index 0
foreach name $masters {
    set inst [odb::dbInst_create $block [$db findMaster ${name}_ASAP7_75t_L] spare_control_$index]
    incr index
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
        }
    }
    lappend cells $inst
}
lappend cells [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] spare_control_high_0]

# Fix the module in one row, one site apart, and keep repair off it
foreach inst $cells {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    set x [expr {$x + [[$inst getMaster] getWidth] + $site}]
}
$tie_net setDoNotTouch 1
global_connect
puts "spares: [expr {[llength $cells] - 2}] spare gates, 1 tie-low and 1 tie-high cell at [$box yMin]"
