# Clock tree preparation with fixed root gates

# Price power as the earlier stages do, where the variant asks for it
if {[info exists ::env(POWER_SETTINGS_TCL)]} {
    set ::power_stage tree
    source $::env(POWER_SETTINGS_TCL)
}

source $::env(COMMON_DIR)/cts_wires.tcl

# Build the tree of the variant's buffer list, where it names one
if {[info exists ::env(CTS_BUFFERS)]} {
    set_cts_config -buf_list $::env(CTS_BUFFERS)
}

# Hold every clock gate that a clock port drives where placement put it,
# next to the port. The tree builder otherwise moves such a gate toward its
# registers and drives it through a trunk of its own, which added about
# 35 ps to the tile's insertion delay.
set block [ord::get_db_block]
foreach clock_port [get_ports -quiet [get_property [all_clocks] sources]] {
    set net [[$block findBTerm [get_full_name $clock_port]] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        $inst setPlacementStatus FIRM
        puts "root gate [$inst getName] held at [$inst getLocation]"
    }
}
