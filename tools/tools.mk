# Tool settings

# Executables
SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis, run from the project root
SYNTH_COMMAND = $(SYNTH_EXE) tools/synth.tcl

# The open flow runs every layout stage in the place-and-route tool
FLOW_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# Bound the skew of the tree, so that port registers stay near the mean arrival. A variant may add options of its
# own (CTS_ARGS_VARIANT).
FLOW_TOOL_VARS += CTS_ARGS='$(strip -max_skew 30 $(CTS_ARGS_$(VARIANT)))'

# Turn off the router's noise repair before global routing, which no sign-off
# limit asks for and which overflowed the top's spine
FLOW_TOOL_VARS += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/route_settings.tcl

# Power pricing of the layout steps, for the stages that a variant names
POWER_SETTINGS_TCL = $(CURDIR)/tools/power_settings.tcl
FLOW_TOOL_VARS += POWER_SETTINGS_TCL=$(POWER_SETTINGS_TCL)

# Clock trees of the third bases: leaves aim at a slower edge, for fewer clock buffers
CTS_ARGS_rev3 = -load_ratio 0.8

# Timing repair on the routed layout, for the variants that name it after detailed routing
ROUTED_REPAIR_TCL = $(CURDIR)/tools/routed_repair.tcl
FLOW_TOOL_VARS += ROUTED_REPAIR_TCL=$(ROUTED_REPAIR_TCL)
