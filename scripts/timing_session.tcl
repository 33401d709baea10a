# Timing of a level with its blocks read flat

source [file join [file dirname [info script]] load_level.tcl]

# Summaries
puts "check: slack"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -max -digits 2
report_tns -min -digits 2

# Slack between registers, which leaves the port budgets out
puts "check: between registers"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format slack_only -digits 2
report_checks -path_delay min -from [all_registers -clock_pins] -to [all_registers -data_pins] -format slack_only -digits 2

# Clock arrival at the registers
puts "check: latency"
report_clock_latency -digits 1

# Worst endpoints, for the log
puts "check: worst endpoints"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "check: done"
