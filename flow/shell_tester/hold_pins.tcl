# Held pins

# Give every signal port the pin shape of the earlier layout, so that the io placer leaves the pins alone and the
# parent sees the same abstract
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set held 0
set source [open $::env(HELD_PINS)]
while {[gets $source line] >= 0} {
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "hold_pins: no port $name in the design"
    }
    set layer [$tech findLayer $layer_name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr held
}
close $source

# Stop on a port that the list leaves out
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ne "POWER" && $type ne "GROUND" && [llength [$bterm getBPins]] == 0} {
        error "hold_pins: port [$bterm getName] has no held pin"
    }
}
puts "hold_pins: $held pins placed as listed in $::env(HELD_PINS)"
