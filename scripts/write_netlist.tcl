# Netlist of a saved layout stage

read_db $::env(NETLIST_DATABASE)

# Leave out the cells without logic, as the final netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
