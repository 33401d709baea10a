# Abstract views of one corner

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the parasitics ahead of the SDC, which picks its reference pin by them
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
}

# Read the flow's constraints with ideal input drivers, which the top replaces by its own
set ideal_port_drive 1
if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
}
source $::env(RESULTS_DIR)/1_2_yosys.sdc
if {![file exists $spef]} {
    estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]
set views $::env(RESULTS_DIR)/views
file mkdir $views
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
