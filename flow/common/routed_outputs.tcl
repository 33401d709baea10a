# Timing repair of the routed layout, with each output's setup counted from a fixed clock arrival, where the level
# names one (output_reference.tcl)

source $::env(COMMON_DIR)/output_reference.tcl
source $::env(ROUTED_REPAIR_TCL)
