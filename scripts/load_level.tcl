# Level loading for the timer

set_thread_count $::env(CHECK_THREADS)

# Read the corner's cells and memories, then every netlist, blocks first
foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Read the parasitics ahead of the constraints, which pick their reference pins by them
read_spef $::env(CHECK_SPEF)
foreach {instance spef} $::env(CHECK_BLOCK_SPEFS) {
    read_spef -path $instance $spef
}
report_parasitic_annotation -report_unannotated

# Read the level's constraints of the mode, as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
