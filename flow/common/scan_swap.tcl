# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set skip_patterns {}
if {[info exists ::env(SCAN_SKIP)]} {
    set skip_patterns $::env(SCAN_SKIP)
}

# Collect the plain flops, leaving out those that must stay off the chains
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
        continue
    }
    set name [$inst getName]
    set skipped 0
    foreach pattern $skip_patterns {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {!$skipped} {
        lappend flops [list $inst [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]]
    }
}

# Replace each by its mux-D twin under the same name, with SE on scan_en.
# SDFH has only QN, like the plain flop, so the data path keeps its sense.
foreach entry $flops {
    lassign $entry inst scan_master
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
}

puts "scan swap: [llength $flops] flops replaced by scan flops"
