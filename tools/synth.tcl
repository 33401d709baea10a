# Synthesis with gatesyn

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# Read the slow corner, LVT first so that flops and clock buffers are LVT
read_liberty {*}$::env(SYNTH_LIB_FILES)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register as written, holding its true value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Price SLVT cells up, which held them to 23% of the tile's cells
set_layout_estimate -figures {leak_price 0.12}

# Give every tie output its own cell, as the placer spreads them
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Leave hardened levels as boxes, which the top places by their views
set boxes {}
foreach name $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $name
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL_FILES)

# The SDC takes the flow's free scan enable and the signoff helper
set scan_en_free 1
read_sdc -read_dir [pwd] -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, so leave the
# tree's depth out of the port paths
set_clock_latency 0 [all_clocks]

synthesize -stages $out_dir/stages
report_results

# Write the netlist and its figures
write_netlist $out_dir/netlist.v
write_register_record $out_dir/registers.tsv
set report [open $out_dir/cells.txt w]
puts $report [stat]
close $report
